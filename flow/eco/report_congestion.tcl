# Global route of a routed top from scratch, with the flow's layers and
# adjustments, for its overflow: the ECO's incremental route keeps no global
# route of the untouched nets to judge

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
read_slow_liberty
read_db $::env(ECO_CONGESTION_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
keep_nets_on_layers -layers [join $trunk_layers -] [trunk_rule_nets]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The detailed wires go in this session only, or the router keeps them
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(ECO_CONGESTION_REPORT)
