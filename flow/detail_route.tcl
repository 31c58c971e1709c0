# Detailed route on the global routes

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_trunks.tcl
load_stage_corners 8_global_route $repair_corners
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
keep_nets_on_layers -layers [join $trunk_layers -] [trunk_rule_nets]
if {[info exists balance_buffers]} {
  pad_balance_buffers $balance_buffers $balance_padding
}

# Trunks first, giving way last
detailed_route_nets_first [lmap net [trunk_rule_nets] {get_full_name $net}] \
  -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -droute_end_iter 64

# Timing on extracted wires: hold into the SRAMs reads lower here than on
# the global routes. A level may keep a margin on slew and load.
use_extraction_rules [routed_rules_file]
set repair_args [list -setup_margin $setup_margin -hold_margin $hold_margin]
if {[info exists routed_design_margin]} {
  lappend repair_args -design_args [list -slew_margin $routed_design_margin -cap_margin $routed_design_margin]
}
if {[info exists hold_missed_only] && $hold_missed_only} {
  repair_on_routed_wires_at_margin {*}$repair_args
} else {
  repair_on_routed_wires {*}$repair_args
}

# Hold at the input ports in shift, where the level asks
if {[info exists port_hold_cell]} {
  source $flow_dir/$level/port_hold.tcl
}

# Trunk pins: via stacks in place of the router's jogs
source $flow_dir/trunk_access.tcl
set lowest_trunk [[[ord::get_db] getTech] findLayer [lindex $trunk_layers 0]]
set jogged [redraw_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt]
set first_redrawn $trunk_pins_redrawn
set first_jogged [llength $jogged]

# A cell whose trunk pin still needs a jog has another net's wire on the
# track over its pin. It moves one row from where it stood, into other
# neighbours, and the trunks are redrawn around it. Each later round tries
# the next place: a row the other way, two rows, then a site or two along
# its row, which puts its pin under another track.
proc row_at {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return $row
    }
  }
  return ""
}

array set flipped {R0 MX MX R0 MY R180 R180 MY}
set moved_cells 0
set row_height [[core_site] getHeight]
set site_width [[core_site] getWidth]
for {set move 1} {$move <= $trunk_moves && [llength $jogged]} {incr move} {
  global_route -start_incremental
  set moved {}
  foreach inst $jogged {
    if {![info exists origin($inst)]} {
      set origin($inst) [list {*}[$inst getLocation] [$inst getOrient]]
      set tried($inst) {}
    }
    lassign $origin($inst) x y orient
    set width [[$inst getMaster] getWidth]
    foreach step {{0 1} {0 -1} {0 2} {0 -2} {1 0} {-1 0} {2 0} {-2 0}} {
      if {$step in $tried($inst)} {
        continue
      }
      lassign $step sites rows
      set new_x [expr {$x + $sites * $site_width}]
      set new_y [expr {$y + $rows * $row_height}]
      if {[row_at $new_x $new_y $width] ne "" && ($rows % 2 == 0 || [info exists flipped($orient)])} {
        lappend tried($inst) $step
        set before($inst) [list {*}[$inst getLocation] [$inst getOrient]]
        $inst setOrient [expr {$rows % 2 ? $flipped($orient) : $orient}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus FIRM
        lappend moved $inst
        break
      }
    }
  }
  incr moved_cells [llength $moved]

  # Held in place while its new neighbours make room, or legalizing would
  # take it back to the gap it left
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc_moved.rpt
  set jogged [redraw_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt]

  # A moved cell that the router can't reach cleanly goes back to where it
  # stood in this round
  set back {}
  foreach violation [check_route $build_dir/reports/route_drc_moved.rpt] {
    lassign [lindex $violation 1] x1 y1 x2 y2
    foreach inst $moved {
      set box [$inst getBBox]
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1 && $inst ni $back} {
        lappend back $inst
      }
    }
  }
  if {[llength $back]} {
    global_route -start_incremental
    foreach inst $back {
      lassign $before($inst) x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $back {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route_drc_moved.rpt
    set jogged [redraw_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt]
    incr moved_cells -[llength $back]
  }
}

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
set violations [llength [check_route $build_dir/reports/route_drc_final.rpt]]

extract_parasitics -for_timing
set lines [slack_lines $repair_corners]
lappend lines "" "router violations $violations" "antenna violations $antennas" \
  "trunk pins redrawn as via stacks $first_redrawn, in the last redraw $trunk_pins_redrawn" \
  "cells with a trunk pin that needed a jog $first_jogged" \
  "cell moves of a row for their trunk pins $moved_cells" \
  "trunk pins left as the router drew them, on cells [lmap inst $jogged {$inst getName}]"
stage_report detail_route [join $lines \n]

save_stage 9_detail_route
