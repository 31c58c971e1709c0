# Nets that an ECO route leaves as they are

# Clock trunks and the nets of the worst setup (slow corner) and hold (fast
# corner) paths, by name, with their kind
proc held_net_names {paths} {
  set held [dict create]
  foreach net [trunk_rule_nets] {
    dict set held [get_full_name $net] trunk
  }
  foreach {corner kind} {slow max fast min} {
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count $paths -sort_by_slack] {
      foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne "" && ![dict exists $held [get_full_name $net]]} {
          dict set held [get_full_name $net] path
        }
      }
    }
  }
  return $held
}

# A held net keeps a copy of its wire on a net of its own, detached so that
# the router does not see it, and is drawn as special wiring, which the
# router leaves alone, during each detailed route
proc keep_copy {net} {
  set holder [odb::dbNet_create [ord::get_db_block] "[$net getName]__eco_copy"]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  return [list $holder $copy [wire_items [$net getWire]]]
}

proc keep_copies {names} {
  set kept [dict create]
  dict for {name kind} $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set kept [$net getName] [keep_copy $net]
    }
  }
  return $kept
}

proc hold_nets {kept} {
  set block [ord::get_db_block]
  dict for {name copy} $kept {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [lindex $copy 2] {
      switch -- [lindex $item 0] {
        segment {
          lassign $item kind layer x1 y1 x2 y2 ruled
          set width [$layer getWidth]
          if {$ruled && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set width [[$rule getLayerRule $layer] getWidth]
          }
          set half [expr {$width / 2}]
          odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
        }
        via {
          lassign $item kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
        }
        patch {
          lassign $item kind layer x y dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        }
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
  }
}

proc release_nets {kept} {
  set block [ord::get_db_block]
  dict for {name copy} $kept {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lassign $copy holder wire items
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    odb::dbNet_destroy $holder
  }
}

