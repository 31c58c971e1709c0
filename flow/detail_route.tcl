# Detailed route on the global routes

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
load_stage_corners 8_global_route $repair_corners
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_net_routing -layers [join $trunk_layers -] [trunk_rule_nets]

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_end_iter 64

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
detailed_route -check_only -output_drc $build_dir/reports/route_drc_final.rpt
set report [open $build_dir/reports/route_drc_final.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set lines [slack_lines $repair_corners]
lappend lines "" "router violations $violations" "antenna violations $antennas"
stage_report detail_route [join $lines \n]

save_stage 9_detail_route
