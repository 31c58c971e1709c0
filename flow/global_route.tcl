# Global route, timing repair on routed estimates and antenna repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_trunks.tcl
load_stage_corners 7_clock_tree $repair_corners
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
keep_nets_on_layers -layers [join $trunk_layers -] [trunk_rule_nets]
if {[info exists balance_buffers]} {
  pad_balance_buffers $balance_buffers $balance_padding
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion_route.rpt
estimate_parasitics -global_routing
set before [slack_lines $repair_corners]

# Repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_missed_only] && $hold_missed_only} {
  repair_hold_at_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

# Hold pads on paths short of setup, where a grade asks for it
if {[info exists hold_pad_trim]} {
  global_route -start_incremental
  lassign [trim_hold_pads {*}$hold_pad_trim] pads trimmed
  puts "hold pads on setup-critical paths: $pads, $trimmed made smaller"
  detailed_placement
  global_route -end_incremental
}

# Port registers clocked too early for the port budgets, where a grade asks
if {[info exists port_register_lead]} {
  source $flow_dir/$level/clock_trunks.tcl
  global_route -start_incremental
  set delayed [delay_early_port_registers clk_core $port_register_lead $balance_cell $balance_limit]
  puts "port registers' clock drivers delayed: $delayed balance buffers"
  detailed_placement
  global_route -end_incremental
}

# Antennas
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set lines [concat [list "before repair"] $before [list "" "after repair"] [slack_lines $repair_corners]]
sta::with_output_to_variable rules {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend lines $rules
stage_report global_route [join $lines \n]

save_stage 8_global_route
