# Slew ECO on the routed top: the drivers that the sign-off still found too
# weak are sized up in place, only they and their nets move, and the fill is
# put back around them

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_access.tcl
load_stage_corners final $repair_corners
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_net_routing -layers [join $trunk_layers -] [trunk_rule_nets]

remove_fillers

# Every other cell keeps its place
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

global_route -start_incremental
set touched {}
foreach {name master} $eco_resizes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name for the ECO"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
detailed_placement
foreach net [lsort -unique $touched] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_end_iter 64
foreach inst $held {
  $inst setPlacementStatus PLACED
}

filler_placement $fill_cells
connect_supplies
check_placement -verbose

set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
set violations [llength [check_route $build_dir/reports/eco_route_drc.rpt]]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set lines [slack_lines $repair_corners]
lappend lines "" "resized [expr {[llength $eco_resizes] / 2}]" "router violations $violations" "antenna violations $antennas"
stage_report eco [join $lines \n]
if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations router violations and $antennas antenna violations"
}

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog -remove_cells $fill_cells $build_dir/eco.v
