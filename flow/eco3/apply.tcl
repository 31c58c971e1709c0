# ECO 3 at either level: the connection table on the level's routed start,
# the new branches and the cuts of the nets that it touches, and the final
# database, DEF and netlist

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_access.tcl
source $flow_dir/eco3/settings.tcl
source $flow_dir/eco2/hold.tcl
source $flow_dir/eco2/chains.tcl
source $flow_dir/eco3/branches.tcl
read_liberty_corners $repair_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Net names as odb keeps them: a bracket inside a flattened name is escaped
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc net_label {net} {
  return [string map {\\[ [ \\] ]} [$net getName]]
}

# Timing on the start's wires, for the nets to hold and the figures before
use_extraction_rules [routed_rules_file]
extract_parasitics -ext_model_file [routed_rules_file]
set before [slack_lines $repair_corners]

# Nets of the worst setup and hold paths are held as they are, with the clock
# trunks. The router may still move any other net near the touched ones.
set held_names [held_net_names $eco_held_paths]

# Cells and their places before the change, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Pin moves go in after the incremental global route has started, so that
# it routes the new branches of nets that keep their wires
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Connection table
set touched [dict create]
set lost [dict create]
set gained [dict create]
set held_cells [dict create]
set held_nets [dict create]
set rows 0
set renames 0
set handle [open $::env(ECO_TABLE)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line first old new
  if {[llength $line] != 3} {
    error "connection table: three fields expected in '$line'"
  }
  if {$first eq "rename"} {
    set net [find_net $old]
    if {$net eq "NULL"} {
      error "connection table: no net $old to rename"
    }
    if {[find_net $new] ne "NULL"} {
      error "connection table: net $new exists already"
    }
    $net rename $new
    foreach table {touched lost gained} {
      if {[dict exists [set $table] $old]} {
        dict set $table $new [dict get [set $table] $old]
        dict unset $table $old
      }
    }
    dict set touched $new 1
    incr renames
    continue
  }
  set slash [string last / $first]
  set inst [$block findInst [string range $first 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "connection table: no instance in $first"
  }
  set iterm [$inst findITerm [string range $first [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "connection table: no pin $first"
  }
  # Spare cells are dont_touch against the flow's repairs, and stay so
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held_cells [$inst getName] 1
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [net_label $current]}]
  if {$current_name ne $old} {
    error "connection table: $first is on $current_name, not on $old"
  }
  if {$new eq "-"} {
    set target NULL
  } else {
    set target [find_net $new]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block $new]
    }
  }
  foreach net [list $current $target] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set held_nets [$net getName] 1
    }
  }
  if {$current ne "NULL"} {
    $iterm disconnect
    dict set touched $old 1
    dict lappend lost $old [iterm_shapes $iterm]
  }
  if {$target ne "NULL"} {
    $iterm connect $target
    dict set touched $new 1
    dict lappend gained $new $first
  }
  incr rows
}
close $handle

# Every touched net has one driver and a load; a tie net may lose them all,
# and a net that loses every pin is removed
set report_lines [list "connection rows $rows, renames $renames, touched nets [dict size $touched]"]
set touched_nets {}
set removed_nets {}
dict for {name value} $touched {
  set net [find_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers == 0 && $loads == 0} {
    lappend removed_nets $name
    continue
  }
  if {$drivers > 1} {
    error "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    if {$drivers == 1 && ![string match spare_*_hi $name] && ![string match spare_*_lo $name]} {
      error "net $name drives nothing"
    }
  } elseif {$drivers == 0} {
    error "net $name has no driver"
  }
  lappend touched_nets $net
}

# A net that gains pins keeps its wires. A net that loses a pin is cut back
# from it to the nearest junction, since a kept wire would join the pin's new
# net to the old one; a tie net that loses pins is routed again whole.
set cut_lines {}
set counts [dict create kept 0 cut 0 all 0 whole 0 new 0 removed [llength $removed_nets]]
foreach net $touched_nets {
  set name [net_label $net]
  set tie [expr {[string match spare_*_hi $name] || [string match spare_*_lo $name]}]
  if {[$net getWire] eq "NULL"} {
    set result new
  } elseif {![dict exists $lost $name]} {
    set result kept
  } elseif {$tie} {
    odb::dbWire_destroy [$net getWire]
    set result whole
  } else {
    set shapes {}
    foreach pin_shapes [dict get $lost $name] {
      lappend shapes {*}$pin_shapes
    }
    set result [cut_branch $net $shapes]
    if {$result eq "none"} {
      error "net $name had no wire on the pin that it loses"
    }
  }
  dict incr counts [lindex $result 0]
  lappend cut_lines [format "%-40s %s" $name $result]
}
foreach name $removed_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  lappend cut_lines [format "%-40s %s" $name removed]
}
set out [open $build_dir/reports/touched_nets.txt w]
foreach net $touched_nets {
  puts $out [$net getName]
}
close $out
set out [open $build_dir/reports/cuts.txt w]
puts $out [join $cut_lines \n]
close $out

keep_nets_on_layers -layers [lindex $signal_layers 0]-$eco_top_layer [get_nets [lmap net $touched_nets {$net getName}]]
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# The window around the touched nets' pins, in which every untouched net
# with wires on the held layer or above is held as it is
set units [$block getDbUnitsPerMicron]
set margin [expr {round($eco_window_margin * $units)}]
set window {}
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $window]} {
      set window $corners
    } else {
      lassign $window x1 y1 x2 y2
      set window [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
        [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
    }
  }
}
lassign $window wx1 wy1 wx2 wy2
set wx1 [expr {$wx1 - $margin}]
set wy1 [expr {$wy1 - $margin}]
set wx2 [expr {$wx2 + $margin}]
set wy2 [expr {$wy2 + $margin}]
set held_level [[[[ord::get_db] getTech] findLayer $eco_held_layer] getRoutingLevel]
set touched_names [dict create]
foreach net $touched_nets {
  dict set touched_names [$net getName] 1
}
set held_upper 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $touched_names [$net getName]]} {
    continue
  }
  if {[dict exists $held_names [$net getName]]} {
    continue
  }
  foreach item [wire_items [$net getWire]] {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
      }
      via {
        lassign $item kind via x1 y1
        set x2 $x1
        set y2 $y1
        set level [[$via getTopLayer] getRoutingLevel]
      }
      default {
        continue
      }
    }
    if {$level >= $held_level && max($x1, $x2) >= $wx1 && min($x1, $x2) <= $wx2 && max($y1, $y2) >= $wy1 && min($y1, $y2) <= $wy2} {
      dict set held_names [$net getName] upper
      incr held_upper
      break
    }
  }
}

# Touched nets are routed, not held
foreach name [dict keys $held_names] {
  if {[dict exists $touched_names $name]} {
    dict unset held_names $name
  }
}
set held_trunks 0
set held_paths 0
dict for {name kind} $held_names {
  if {$kind eq "trunk"} {
    incr held_trunks
  } elseif {$kind eq "path"} {
    incr held_paths
  }
}

set kept [keep_copies $held_names]
hold_nets $kept
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -droute_end_iter 64
release_nets $kept

dict for {name value} $held_cells {
  [$block findInst $name] setDoNotTouch 1
}

# No cell may be added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "cells [llength [$block getInsts]] against [dict size $start_cells]"
}
if {[llength $changed]} {
  error "the ECO changed cells: [lrange $changed 0 9]"
}

# The chains keep their flops and order, traced through the renamed net
set chains [chain_table]
set handle [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
set start_chains [string trim [read $handle]]
close $handle
if {$chains ne $start_chains} {
  error "the scan chains differ from the start's"
}
set out [open $build_dir/reports/scan_chains.txt w]
puts $out $chains
close $out

set violations [llength [check_route $build_dir/reports/route_drc_final.rpt]]
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
extract_parasitics -ext_model_file [routed_rules_file]
set after [slack_lines $repair_corners]

lappend report_lines "touched nets kept [dict get $counts kept], cut back [dict get $counts cut], cut to nothing [dict get $counts all], routed again whole [dict get $counts whole], new [dict get $counts new], removed [dict get $counts removed]" \
  "held nets: clock trunks $held_trunks, nets of the $eco_held_paths worst setup and hold paths $held_paths, nets with wires on $eco_held_layer or above in the window $held_upper" \
  "" "on the start's wires" {*}$before "" "after the ECO" {*}$after "" \
  "router violations $violations" "antenna violations $antennas"
stage_report eco3 [join $report_lines \n]
if {$violations} {
  error "the ECO's route has $violations violations"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
