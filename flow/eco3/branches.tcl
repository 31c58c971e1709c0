# Cutting a routed net back to its remaining pins

# Shapes of an instance pin or a port, as {level xmin ymin xmax ymax}
proc iterm_shapes {iterm} {
  set inst [$iterm getInst]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend shapes [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc net_pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    lappend shapes {*}[iterm_shapes $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend shapes {*}[bterm_shapes $bterm]
  }
  return $shapes
}

proc node_in_shapes {node shapes} {
  lassign $node level x y
  foreach shape $shapes {
    lassign $shape shape_level x1 y1 x2 y2
    if {$shape_level == $level && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# The wire as a graph: segments split wherever another piece of the wire
# starts or ends on them, vias joining their two layers. Returns the pieces
# as {item_index level x1 y1 x2 y2} and the vias as {item_index node node}.
proc wire_graph {items} {
  set points [dict create]
  foreach item $items {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        dict set points "$level $x1 $y1" 1
        dict set points "$level $x2 $y2" 1
      }
      via {
        lassign $item kind via x y
        dict set points "[[$via getBottomLayer] getRoutingLevel] $x $y" 1
        dict set points "[[$via getTopLayer] getRoutingLevel] $x $y" 1
      }
      patch {
        lassign $item kind layer x y
        dict set points "[$layer getRoutingLevel] $x $y" 1
      }
    }
  }
  set edges {}
  set index 0
  foreach item $items {
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        set cuts {}
        dict for {point value} $points {
          lassign $point point_level x y
          if {$point_level != $level} {
            continue
          }
          if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
            lappend cuts $y
          } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
            lappend cuts $x
          }
        }
        if {$x1 == $x2} {
          set along [lsort -integer -unique [concat [list $y1 $y2] $cuts]]
          foreach from [lrange $along 0 end-1] to [lrange $along 1 end] {
            lappend edges [list $index "$level $x1 $from" "$level $x1 $to"]
          }
        } else {
          set along [lsort -integer -unique [concat [list $x1 $x2] $cuts]]
          foreach from [lrange $along 0 end-1] to [lrange $along 1 end] {
            lappend edges [list $index "$level $from $y1" "$level $to $y1"]
          }
        }
      }
      via {
        lassign $item kind via x y
        lappend edges [list $index "[[$via getBottomLayer] getRoutingLevel] $x $y" "[[$via getTopLayer] getRoutingLevel] $x $y"]
      }
    }
    incr index
  }
  return $edges
}

# Removes the branch that led to a pin that the net has lost, back to the
# nearest junction or remaining pin. Returns "none" (no wire reached the
# pin), "cut N" (N pieces removed, the rest kept), "all" (nothing of the wire
# is left) or "whole" (the wire passes over the lost pin, so it is destroyed
# and the net routed again whole).
proc cut_branch {net lost_shapes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set items [wire_items $wire]
  set edges [wire_graph $items]
  set anchors [net_pin_shapes $net]

  set incident [dict create]
  set edge_index 0
  foreach edge $edges {
    lassign $edge item first second
    dict lappend incident $first $edge_index
    dict lappend incident $second $edge_index
    incr edge_index
  }
  set alive [lrepeat [llength $edges] 1]

  set work {}
  dict for {node list} $incident {
    if {[node_in_shapes $node $lost_shapes]} {
      lappend work $node
    }
  }
  if {![llength $work]} {
    return none
  }

  set removed_nodes [dict create]
  set cut 0
  while {[llength $work]} {
    set node [lindex $work 0]
    set work [lrange $work 1 end]
    if {[node_in_shapes $node $anchors]} {
      continue
    }
    set live {}
    foreach edge_index [dict get $incident $node] {
      if {[lindex $alive $edge_index]} {
        lappend live $edge_index
      }
    }
    if {[llength $live] > 1} {
      continue
    }
    dict set removed_nodes $node 1
    foreach edge_index $live {
      lset alive $edge_index 0
      incr cut
      lassign [lindex $edges $edge_index] item first second
      lappend work [expr {$first eq $node ? $second : $first}]
    }
  }

  # Anything still on the lost pin would short it to its new net
  set edge_index 0
  foreach edge $edges {
    if {[lindex $alive $edge_index]} {
      lassign $edge item first second
      if {[node_in_shapes $first $lost_shapes] || [node_in_shapes $second $lost_shapes]} {
        odb::dbWire_destroy $wire
        return whole
      }
    }
    incr edge_index
  }

  # Items with every piece alive stay as they were, cut segments keep their
  # live pieces, and patches stay with a node that is kept
  set kept {}
  set index 0
  foreach item $items {
    set pieces {}
    set edge_index 0
    foreach edge $edges {
      if {[lindex $edge 0] == $index} {
        lappend pieces [list [lindex $alive $edge_index] [lindex $edge 1] [lindex $edge 2]]
      }
      incr edge_index
    }
    switch -- [lindex $item 0] {
      segment {
        lassign $item kind layer x1 y1 x2 y2 ruled
        set live [lsearch -all -inline -index 0 $pieces 1]
        if {[llength $live] == [llength $pieces]} {
          lappend kept $item
        } else {
          foreach piece $live {
            lassign $piece flag first second
            lappend kept [list segment $layer {*}[lrange $first 1 2] {*}[lrange $second 1 2] $ruled]
          }
        }
      }
      via {
        if {[lindex $pieces 0 0]} {
          lappend kept $item
        }
      }
      patch {
        lassign $item kind layer x y
        if {![dict exists $removed_nodes "[$layer getRoutingLevel] $x $y"]} {
          lappend kept $item
        }
      }
    }
    incr index
  }

  if {![llength [lsearch -all -inline -index 0 $kept segment]] && ![llength [lsearch -all -inline -index 0 $kept via]]} {
    odb::dbWire_destroy $wire
    return all
  }
  set rule_of [dict create]
  set rule [$net getNonDefaultRule]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set rule_of [$layer getName] [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
  }
  write_items $net $kept $rule_of
  return "cut $cut"
}
