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

# Trunk pins: via stacks in place of the router's jogs
source $flow_dir/trunk_access.tcl
set lowest_trunk [[[ord::get_db] getTech] findLayer [lindex $trunk_layers 0]]
lassign [redraw_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt] stacked routed

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
set violations [llength [check_route $build_dir/reports/route_drc_final.rpt]]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set lines [slack_lines $repair_corners]
lappend lines "" "router violations $violations" "antenna violations $antennas" \
  "trunk pins left as the router drew them $routed"
stage_report detail_route [join $lines \n]

save_stage 9_detail_route
