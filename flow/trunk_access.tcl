# Trunk wiring at the pins: via stacks and full-width trunk layers only

# The router reaches a cell pin from a trunk layer by a short jog on Metal2
# or Metal3, and narrows the trunk wire near the pin. Both break the trunk
# rule, so each pin's way in is drawn again as a stack of vias at the pin's
# access point, joined to where the trunk came down by a wire on the lowest
# trunk layer at the rule's width.

# A wire as a list of items: segment, via and patch, each on its own path
proc wire_items {wire} {
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule NULL
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set rule NULL
        set point {}
      }
      4 - 5 {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] && $next ne $point} {
          lappend items [list segment $layer {*}$point {*}$next [expr {$rule ne "NULL"}]]
        }
        set point $next
      }
      7 {
        set via [$decoder getTechVia]
        lappend items [list via $via {*}$point]
        set layer [$via getTopLayer]
      }
      8 {
        lappend items [list patch $layer {*}$point {*}[$decoder getRect]]
      }
      11 {
        set rule [$decoder getRule]
      }
      9 - 10 {}
      default {
        error "trunk wire with opcode $op, which this script does not redraw"
      }
    }
  }
  return $items
}

proc write_items {net items rule_of} {
  odb::dbWire_destroy [$net getWire]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer x1 y1 x2 y2 ruled
        set rule [dict get $rule_of [$layer getName]]
        if {$ruled && $rule ne "NULL"} {
          $encoder newPath $layer ROUTED $rule
        } else {
          $encoder newPath $layer ROUTED
        }
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $item kind via x y
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign $item kind layer x y dx1 dy1 dx2 dy2
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# Patch along the layer's direction from a via, of the layer's width and
# a little over its minimum area (odb gives the area in database units)
proc stack_patch {layer} {
  set half   [expr {[$layer getWidth] / 2}]
  set length [expr {int(ceil([$layer getArea] / [$layer getWidth] / 5.0)) * 5 + 50}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list 0 -$half $length $half]
  }
  return [list -$half 0 $half $length]
}

proc layer_index {layer} {
  return [$layer getRoutingLevel]
}

# Draws a trunk net again from its items, leaving the pins at the access
# points in skip as the router drew them; returns the points redrawn. With
# widen at 0 the net keeps its tapered wires too.
proc redraw_access {net items lowest_trunk skip {widen 1}} {
  set bottom [layer_index $lowest_trunk]

  # Segments and vias by the point and layer where they touch
  set touching [dict create]
  set index 0
  foreach item $items {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer x1 y1 x2 y2
        set level [layer_index $layer]
        dict lappend touching "$level $x1 $y1" $index
        dict lappend touching "$level $x2 $y2" $index
      }
      via {
        lassign $item kind via x y
        dict lappend touching "[layer_index [$via getBottomLayer]] $x $y" $index
        dict lappend touching "[layer_index [$via getTopLayer]] $x $y" $index
      }
      patch {
        lassign $item kind layer x y
        dict lappend touching "[layer_index $layer] $x $y" $index
      }
    }
    incr index
  }

  set removed [dict create]
  set added {}
  set redrawn {}
  set index 0
  foreach item $items {
    set this $index
    incr index
    if {[lindex $item 0] ne "via"} {
      continue
    }
    lassign $item kind via px py
    if {[layer_index [$via getBottomLayer]] != 1 || [list $px $py] in $skip} {
      continue
    }

    # Everything below the trunk layers that hangs on this pin's first via
    set group [dict create $this 1]
    set ends {}
    set joined {}
    set vias [dict create]
    set pending [list "2 $px $py"]
    set seen [dict create]
    set jog 0
    while {[llength $pending]} {
      set pending [lassign $pending node]
      if {[dict exists $seen $node]} {
        continue
      }
      dict set seen $node 1
      lassign $node level x y
      if {$level >= $bottom} {
        lappend ends [list $x $y]
        continue
      }
      if {![dict exists $touching $node]} {
        continue
      }
      foreach other [dict get $touching $node] {
        if {[dict exists $group $other]} {
          continue
        }
        set next [lindex $items $other]
        switch -- [lindex $next 0] {
          segment {
            lassign $next kind layer x1 y1 x2 y2
            dict set group $other 1
            set jog 1
            lappend pending "$level $x1 $y1" "$level $x2 $y2"
          }
          via {
            set up   [layer_index [[lindex $next 1] getTopLayer]]
            set down [layer_index [[lindex $next 1] getBottomLayer]]
            if {$up > $level} {
              dict set group $other 1
              dict set vias $up [lindex $next 1]
              lappend pending "$up $x $y"
            } elseif {$down == 1} {
              lappend joined [list $x $y]
            } else {
              dict set group $other 1
              lappend pending "$down $x $y"
            }
          }
          patch {
            dict set group $other 1
          }
        }
      }
    }
    # Pins that the router joined below the trunk layers stay as routed
    # together. Where the join reaches no trunk layer, each gets a stack and
    # the first of them the trunk-layer wire to the other.
    if {[llength [lmap point $joined {expr {$point in $skip ? $point : [continue]}}]]} {
      continue
    }
    if {![llength $ends]} {
      if {![llength $joined]} {
        continue
      }
      foreach point $joined {
        if {$point ni $redrawn} {
          lappend ends $point
        }
      }
    }
    if {!$jog} {
      continue
    }

    # A stack at the access point and one trunk-layer wire to each end
    foreach other [dict keys $group] {
      if {$other != $this} {
        dict set removed $other 1
      }
    }
    for {set level 3} {$level <= $bottom} {incr level} {
      if {[dict exists $vias $level]} {
        lappend added [list via [dict get $vias $level] $px $py]
      } elseif {[dict exists $::stack_vias $level]} {
        lappend added [list via [dict get $::stack_vias $level] $px $py]
      } else {
        error "no via up to routing level $level at [$net getName]"
      }
    }

    # The pads of the stack meet the minimum area with a patch on each layer
    for {set level 2} {$level < $bottom} {incr level} {
      set layer [[[ord::get_db] getTech] findRoutingLayer $level]
      lappend added [list patch $layer $px $py {*}[stack_patch $layer]]
    }
    foreach end [lsort -unique $ends] {
      lassign $end qx qy
      if {$qx != $px} {
        lappend added [list segment $lowest_trunk $px $py $qx $py 1]
      }
      if {$qy != $py} {
        lappend added [list segment $lowest_trunk $qx $py $qx $qy 1]
      }
    }
    lappend redrawn [list $px $py]
  }

  # Trunk layers at the rule's width throughout
  set kept {}
  set index 0
  foreach item $items {
    if {![dict exists $removed $index]} {
      if {$widen && [lindex $item 0] eq "segment" && [layer_index [lindex $item 1]] >= $bottom} {
        lset item 6 1
      }
      lappend kept $item
    }
    incr index
  }

  set rule_of [dict create]
  set ndr [$net getNonDefaultRule]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set rule_of [$layer getName] [$ndr getLayerRule $layer]
    }
  }
  write_items $net [concat $kept $added] $rule_of
  return $redrawn
}

# Router violations from a report file: {nets {x1 y1 x2 y2}} in database units
proc route_violations {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {-> sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set nets {}
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} {
        lappend nets $name
      }
    }
    lappend found [list $nets [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
  if {[llength $found] != [regexp -all -line {^\s*violation type} $text]} {
    error "could not read every violation in $report"
  }
  return $found
}

proc check_route {report} {
  detailed_route -check_only -output_drc $report
  return [route_violations $report]
}

# Every trunk net's pins redrawn, and the router's repair around them, for a
# few rounds: the router then moves other nets out of the way of most stacks.
# The last pass keeps the router's way in at each pin whose stack still meets
# other metal, so the route ends clean. Returns the cells of the pins kept
# as routed.
proc redraw_trunks {lowest_trunk rounds report} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  set names [lmap net $nets {$net getName}]

  # The via most used up to each level below the trunk layers, for stacks
  # whose pin had no such via
  set count [dict create]
  foreach net $nets {
    foreach item [wire_items [$net getWire]] {
      if {[lindex $item 0] eq "via"} {
        dict incr count [list [layer_index [[lindex $item 1] getTopLayer]] [lindex $item 1]]
      }
    }
  }
  set ::stack_vias [dict create]
  set most [dict create]
  dict for {key uses} $count {
    lassign $key level via
    if {![dict exists $most $level] || $uses > [dict get $most $level]} {
      dict set most $level $uses
      dict set ::stack_vias $level $via
    }
  }

  set ::trunk_pins_redrawn 0
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach net $nets {
      set redrawn [redraw_access $net [wire_items [$net getWire]] $lowest_trunk {}]
      if {$round == 1} {
        incr ::trunk_pins_redrawn [llength $redrawn]
      }
    }
    set violations [check_route $report]
    puts "trunk round $round: [llength $violations] router violations"
    if {![llength $violations]} {
      break
    }
    detailed_route_nets_first $names -output_drc $report
  }

  array set original {}
  array set skip {}
  array set points {}
  array set widen {}
  array set drawn {}
  foreach net $nets {
    set original($net) [wire_items [$net getWire]]
    set skip($net) {}
    set widen($net) 1
    set points($net) [redraw_access $net $original($net) $lowest_trunk {}]
  }
  set margin [expr {[$block getDbUnitsPerMicron] * 1.0}]
  while {[llength [set violations [check_route $report]]]} {
    set blamed [dict create]
    foreach violation $violations {
      lassign $violation sources box
      lassign $box x1 y1 x2 y2
      foreach net $nets {
        if {[$net getName] ni $sources} {
          continue
        }
        set near 0
        foreach point $points($net) {
          lassign $point x y
          if {$x >= $x1 - $margin && $x <= $x2 + $margin && $y >= $y1 - $margin && $y <= $y2 + $margin} {
            lappend skip($net) $point
            set near 1
          }
        }
        # A widened taper away from every redrawn pin: the net goes back to
        # the router's wiring
        if {!$near} {
          set skip($net) [concat $skip($net) $points($net)]
          set widen($net) 0
        }
        dict set blamed $net 1
      }
    }
    if {![dict size $blamed]} {
      error "router violations after redrawing trunk pins, on no trunk net"
    }

    # A violation that stays once its nets are back to the router's wiring
    # is the router's own: it is left to the caller
    set changed 0
    foreach net [dict keys $blamed] {
      set skip($net) [lsort -unique $skip($net)]
      set state [list $skip($net) $widen($net)]
      if {![info exists drawn($net)] || $drawn($net) ne $state} {
        set drawn($net) $state
        set points($net) [redraw_access $net $original($net) $lowest_trunk $skip($net) $widen($net)]
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }

  set kept {}
  foreach net $nets {
    foreach point $skip($net) {
      lassign $point x y
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend kept [$iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $kept]
}
