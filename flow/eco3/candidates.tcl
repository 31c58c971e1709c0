# Candidate spare groups for ECO 3 on either level's routed start: distance
# to the logic that the change joins, the spare flops' clock arrival against
# their clock's mean, the access of every gate output with the held nets'
# Metal2 over it, and the layers of and slack through the nets to be tapped,
# with setup and hold at the endpoints whose cones the change enters

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_access.tcl
source $flow_dir/clock_trunks.tcl
source $flow_dir/eco3/settings.tcl
source $flow_dir/eco2/hold.tcl
read_liberty_corners $repair_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
use_extraction_rules [routed_rules_file]
extract_parasitics -ext_model_file [routed_rules_file]

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / [llength $insts] / $units}] [expr {$y / [llength $insts] / $units}]]
}

# Clock and mean rising arrival of a clock pin at the slow corner
proc clock_arrival {pin} {
  sta::with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  foreach line [split $text \n] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2}]]
    }
  }
  error "no rising clock arrival at $pin"
}

# Spare groups and their cells
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}

# Each clock's mean arrival over its registers, at the slow corner
set means [dict create]
foreach clock $eco_clocks {
  set pins {}
  dict for {root sinks} [clock_sink_groups [list $clock]] {
    lappend pins {*}$sinks
  }
  dict set means $clock [group_mean $pins slow]
}

# Gate outputs get a probe net each, so that the router's pin access looks
# at them, with the held nets drawn as fixed metal
set held [held_net_names $eco_held_paths]

# The held nets' Metal2 wires and Via1 cuts, which the router cannot move
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set held_shapes {}
dict for {name kind} $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach item [wire_items [$net getWire]] {
    if {[lindex $item 0] eq "segment" && [lindex $item 1] eq $metal2} {
      lassign $item kind layer x1 y1 x2 y2
      set half [expr {[$layer getWidth] / 2}]
      lappend held_shapes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    } elseif {[lindex $item 0] eq "via" && [[[lindex $item 1] getBottomLayer] getName] eq "Metal1"} {
      lassign $item kind via x y
      lappend held_shapes [list [expr {$x - 190}] [expr {$y - 190}] [expr {$x + 190}] [expr {$y + 190}]]
    }
  }
}

# Metal2 tracks that cross an output pin's Metal1 shape and that no held
# shape comes within spacing of over the pin
set metal2_x [[$block findTrackGrid $metal2] getGridX]
set spacing [$metal2 getSpacing]
proc free_tracks {iterm} {
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set free 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      foreach x $::metal2_x {
        if {$x < [$rect xMin] + 100 || $x > [$rect xMax] - 100} {
          continue
        }
        set blocked 0
        foreach shape $::held_shapes {
          lassign $shape x1 y1 x2 y2
          if {$x2 + $::spacing + 100 > $x && $x1 - $::spacing - 100 < $x && $y2 + $::spacing > [$rect yMin] && $y1 - $::spacing < [$rect yMax]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          incr free
        }
      }
    }
  }
  return $free
}

set probes {}
dict for {group insts} $groups {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        $inst setDoNotTouch 0
        $iterm connect [odb::dbNet_create $block "eco3_probe_[$inst getName]_[[$iterm getMTerm] getName]"]
        lappend probes $iterm
      }
    }
  }
}
hold_nets [keep_copies $held]
pin_access -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]

set lines {}
foreach {anchor names} $eco_anchors {
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "anchor cell $name is not in the start"
    }
    lappend insts $inst
  }
  lassign [centre $insts] anchor_x anchor_y
  lappend lines "$anchor: [llength $insts] cells around ([format %.1f $anchor_x], [format %.1f $anchor_y]) um"
  lappend lines [format "  %-5s %-9s %9s  %s" group clock distance "flop clock arrival against the mean (slow, ns); gate outputs without access"]

  set ranked {}
  dict for {group insts} $groups {
    lassign [centre $insts] x y
    lappend ranked [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $group]
  }
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$eco_candidate_groups - 1}]] {
    lassign $item distance group
    set arrivals {}
    set closed {}
    set clock ""
    foreach inst [dict get $groups $group] {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lassign [clock_arrival [iterm_name $clock_pin]] clock arrival
        lappend arrivals "[$inst getName] [format %+.3f [expr {$arrival - [dict get $means $clock]}]]"
      }
      foreach iterm [$inst getITerms] {
        if {$iterm in $probes && ([llength [$iterm getAccessPoints]] == 0 || [free_tracks $iterm] == 0)} {
          lappend closed "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    lappend lines [format "  %-5s %-9s %7.1f um  %s; %s" $group $clock $distance [join $arrivals ", "] \
      [expr {[llength $closed] ? [join $closed ", "] : "every output has access"}]]
  }
  lappend lines ""
}
# Layers of each net that the change taps, and the slack through it: the
# new load adds to it
proc wire_layers {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return none
  }
  set layers {}
  foreach item [wire_items [$net getWire]] {
    if {[lindex $item 0] eq "segment"} {
      lappend layers [[lindex $item 1] getName]
    }
  }
  return [join [lsort -unique $layers] ,]
}

lappend lines "tapped nets: wire layers, worst setup slack (slow) and hold slack (fast) through each, ns"
foreach name $eco_taps {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "tapped net $name is not in the start"
  }
  set slacks {}
  foreach {corner kind} {slow max fast min} {
    set path [find_timing_paths -through $net -path_delay $kind -corner $corner -group_path_count 1]
    lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
  }
  lappend lines [format "  %-34s %-22s setup %8s  hold %8s" $name [wire_layers $name] {*}$slacks]
}

# Setup and hold at the endpoints that the new logic drives, with the
# worst hold path's cells
lappend lines "" "endpoints: worst setup slack (slow) and hold slack (fast), ns, and the worst hold path"
foreach name $eco_endpoints {
  set pin [get_pins $name]
  set slacks {}
  set hold_cells {}
  foreach {corner kind} {slow max fast min} {
    set path [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1]
    lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
    if {$kind eq "min" && [llength $path]} {
      foreach point [get_property [lindex $path 0] points] {
        lappend hold_cells [get_full_name [get_property $point pin]]
      }
    }
  }
  lappend lines [format "  %-44s setup %8s  hold %8s" $name {*}$slacks] "    [join $hold_cells { }]"
}
stage_report eco3_candidates [join $lines \n]
