# ECO route: the touched nets only, with repair held to them

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_access.tcl
load_stage_corners 1_patch $repair_corners
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
source $::env(ECO_PLAN)

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
keep_nets_on_layers -layers [join $trunk_layers -] [trunk_rule_nets]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the patch touched lose their wires
set touched {}
set handle [open $build_dir/reports/touched_nets.txt]
while {[gets $handle line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the patched top"
  }
  lappend touched $net
}
close $handle

# The touched nets stay below the clock trunks' layers: a new wire beside a
# trunk adds coupling to the clock paths of nets that the change never touched
set eco_layers [lrange $signal_layers 0 0]
set below [lindex $trunk_layers 0]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
      && [$layer getRoutingLevel] < [[[[ord::get_db] getTech] findLayer $below] getRoutingLevel]} {
    lappend eco_layers [$layer getName]
  }
}
keep_nets_on_layers -layers [lindex $eco_layers 0]-[lindex $eco_layers end] [get_nets [lmap net $touched {$net getName}]]

# Start cells, and nets that the patch left alone, stay as they are: every
# start cell is held in place through repair and legalizing
set held {}
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}* [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${eco_prefix}*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [lmap net $touched {$net getName}]]

global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
estimate_parasitics -global_routing
set before [slack_lines $repair_corners]

# Repair on the global routes, of the touched nets alone. Their paths are
# repaired to a margin above the release's worst setup slack, so that the
# change does not set the top's worst path.
set eco_setup_margin 0.40
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
if {[info exists hold_missed_only] && $hold_missed_only} {
  repair_hold_at_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set after [slack_lines $repair_corners]

detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter 64

# Repair on the extracted wires, still of the touched nets alone
use_extraction_rules [routed_rules_file]
repair_on_routed_wires -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $routed_design_margin -cap_margin $routed_design_margin]
set moved 0
foreach item $held {
  lassign $item inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "the repair moved $moved start cells"
}

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
set violations [llength [check_route $build_dir/reports/route_drc_final.rpt]]

extract_parasitics -for_timing
set lines [concat [list "global route of the touched nets"] $before [list "" "after repair"] $after \
  [list "" "after detailed route"] [slack_lines $repair_corners] \
  [list "" "touched nets [llength $touched]" "router violations $violations" "antenna violations $antennas"]]
stage_report eco_route [join $lines \n]
save_stage 2_route
