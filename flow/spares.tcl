# Spare-cell groups for metal-only fixes, placed where the registers are

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc spare_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_*  -
      sg13g2_lgcp_*   { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_*    -
      sg13g2_dlygate* -
      sg13g2_inv_*    { set net [[$inst findITerm A] getNet] }
      default         { break }
    }
  }
  return ""
}

# Registers of the level's logic by clock, as {x y} centres in microns
proc spare_registers {dbu} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
      continue
    }
    set clock [spare_clock_root [$inst findITerm CLK]]
    if {$clock ni $::spare_clocks} {
      continue
    }
    set box [$inst getBBox]
    dict lappend registers $clock [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $registers
}

# Greedy cover of one clock's registers by group centres on a grid: the
# centre that reaches the most uncovered registers is taken first
proc spare_cover {points reach pitch} {
  foreach point $points {
    lassign $point x y
    set key "[expr {int(floor($x / $pitch))}],[expr {int(floor($y / $pitch))}]"
    lappend bins($key) $point
  }
  set steps [expr {int(ceil($reach / $pitch)) + 1}]
  set chosen {}
  set left [llength $points]
  while {$left > 0} {
    set best_count 0
    foreach key [array names bins] {
      lassign [split $key ,] bx by
      set cx [expr {($bx + 0.5) * $pitch}]
      set cy [expr {($by + 0.5) * $pitch}]
      set count 0
      for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
          set other "[expr {$bx + $i}],[expr {$by + $j}]"
          if {![info exists bins($other)]} {
            continue
          }
          foreach point $bins($other) {
            lassign $point x y
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
              incr count
            }
          }
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best [list $cx $cy $bx $by]
      }
    }
    lassign $best cx cy bx by
    lappend chosen [list $cx $cy]
    for {set i -$steps} {$i <= $steps} {incr i} {
      for {set j -$steps} {$j <= $steps} {incr j} {
        set other "[expr {$bx + $i}],[expr {$by + $j}]"
        if {![info exists bins($other)]} {
          continue
        }
        set kept {}
        foreach point $bins($other) {
          lassign $point x y
          if {abs($x - $cx) + abs($y - $cy) <= $reach} {
            incr left -1
          } else {
            lappend kept $point
          }
        }
        if {[llength $kept]} {
          set bins($other) $kept
        } else {
          unset bins($other)
        }
      }
    }
  }
  return $chosen
}

# Row segments and what no group may overlap, in database units
proc spare_site_map {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $rows $obstacles]
}

# Room for a group nearest a centre: two row segments one above the other
# that hold its width, clear of fixed cells, hard blockages and other groups
proc spare_room {x y width rows obstacles dbu} {
  set w    [expr {round($width * $dbu)}]
  set want [expr {round(($x - $width / 2.0) * $dbu)}]
  set best ""
  foreach search {60 150 400} {
    set near {}
    foreach row $rows {
      if {abs([lindex $row 1] / double($dbu) - $y) <= $search} {
        lappend near $row
      }
    }
    foreach lower $near {
      lassign $lower lx0 ly0 lx1 ly1 orient site
      foreach row $near {
        lassign $row ux0 uy0 ux1 uy1 upper_orient
        if {$uy0 != $ly1 || $ux0 >= $lx1 || $ux1 <= $lx0} {
          continue
        }
        set x0 [expr {max($lx0, $ux0)}]
        set x1 [expr {min($lx1, $ux1)}]
        if {$x1 - $x0 < $w} {
          continue
        }
        # Sites nearest the wanted left edge within the shared span
        set left [expr {$lx0 + int(round(double($want - $lx0) / $site)) * $site}]
        set first [expr {$lx0 + (($x0 - $lx0 + $site - 1) / $site) * $site}]
        set last  [expr {$lx0 + (($x1 - $w - $lx0) / $site) * $site}]
        set left [expr {min(max($left, $first), $last)}]
        if {$left < $first} {
          continue
        }
        set right [expr {$left + $w}]
        set clear 1
        foreach obstacle $obstacles {
          lassign $obstacle ox0 oy0 ox1 oy1
          if {$ox0 < $right && $ox1 > $left && $oy0 < $uy1 && $oy1 > $ly0} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          continue
        }
        set distance [expr {abs(($left + $right) / 2.0 / $dbu - $x) + abs($ly1 / double($dbu) - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left $ly0 $ly1 $orient $upper_orient]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc spare_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# One group: the flops in the lower row, the gates and ties in the upper one
proc spare_group {index clock room} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  lassign $room - left lower upper lower_orient upper_orient
  set group [format %02d $index]
  set low  [odb::dbNet_create $block spare_${group}_lo]
  set high [odb::dbNet_create $block spare_${group}_hi]
  set x(lower) $left
  set x(upper) $left
  set made {}
  foreach {cell count} $::spare_group_cells {
    set master [$db findMaster sg13g2_$cell]
    set short  [regsub {_[0-9]+$} $cell ""]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master spare_${group}_${short}_$k]
      set row [expr {[string match *df* $cell] ? "lower" : "upper"}]
      $inst setOrient [set ${row}_orient]
      $inst setLocation $x($row) [set $row]
      incr x($row) [$master getWidth]
      $inst setPlacementStatus FIRM
      lappend made $inst
    }
  }
  foreach {cell net} [list tielo $low tiehi $high] {
    set master [$db findMaster sg13g2_$cell]
    set inst [odb::dbInst_create $block $master spare_${group}_${cell}_0]
    $inst setOrient $upper_orient
    $inst setLocation $x(upper) $upper
    incr x(upper) [$master getWidth]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend made $inst
  }

  # Flops on the clock around them and on the scan enable, data low, reset
  # inactive; gate inputs alternate between the ties to share their load
  set clock_net  [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  set turn 0
  foreach inst $made {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        SCE     { $iterm connect $enable_net }
        SCD     { }
        D       { $iterm connect $low }
        RESET_B { $iterm connect $high }
        default {
          $iterm connect [expr {$turn % 2 ? $high : $low}]
          incr turn
        }
      }
    }
  }
  return [list $group $clock $made]
}

# Groups for every clock that the spread rule names, then more where the
# registers are densest until the area share is met
proc insert_spare_groups {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set db    [ord::get_db]

  set width 0
  set group_area 0
  foreach {cell count} $::spare_group_cells {
    set master [$db findMaster sg13g2_$cell]
    set w [expr {[$master getWidth] / double($dbu)}]
    if {[string match *df* $cell]} {
      set flop_width [expr {$w * $count}]
    } else {
      set width [expr {$width + $w * $count}]
    }
    set group_area [expr {$group_area + $count * $w * [$master getHeight] / double($dbu)}]
  }
  foreach tie {tielo tiehi} {
    set master [$db findMaster sg13g2_$tie]
    set width [expr {$width + [$master getWidth] / double($dbu)}]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set width [expr {max($width, $flop_width)}]

  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set least [expr {int(ceil($::spare_area_share * $cell_area / $group_area))}]

  # The spread rule counts from a group's flops, which lie up to half the
  # group's width and a row from its centre
  set reach [expr {$::spare_reach - $flop_width / 2.0 - 4.0}]
  set registers [spare_registers $dbu]
  set centres {}
  foreach clock $::spare_clocks {
    if {![dict exists $registers $clock]} {
      error "no registers on $clock for spare groups"
    }
    foreach centre [spare_cover [dict get $registers $clock] $reach $::spare_pitch] {
      lappend centres [list $clock {*}$centre]
    }
  }
  # Further groups at the main clock's register farthest from any group
  set main [lindex $::spare_clocks 0]
  while {[llength $centres] < $least} {
    set far ""
    foreach point [dict get $registers $main] {
      lassign $point x y
      set nearest ""
      foreach centre $centres {
        lassign $centre - cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
      if {$far eq "" || $nearest > [lindex $far 0]} {
        set far [list $nearest $x $y]
      }
    }
    lappend centres [list $main [lindex $far 1] [lindex $far 2]]
  }

  lassign [spare_site_map] rows obstacles
  set groups {}
  set index 0
  set margin [expr {round(0.96 * $dbu)}]
  foreach centre [lsort -real -index 1 [lsort -real -index 2 $centres]] {
    lassign $centre clock cx cy
    set room [spare_room $cx $cy $width $rows $obstacles $dbu]
    if {$room eq ""} {
      error "no room for a spare group near $cx $cy"
    }
    # A clear channel of two sites round each group
    lassign $room - left lower upper
    lappend obstacles [list [expr {$left - $margin}] $lower [expr {$left + round($width * $dbu) + $margin}] [expr {2 * $upper - $lower}]]
    lappend groups [spare_group $index $clock $room]
    incr index
  }

  connect_supplies

  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets {spare_*_lo spare_*_hi}]
  # The tree builder connects flop clock pins itself, so the flops are held
  # only once the tree is built
  unset_dont_touch [get_cells spare_*_sdfrbp_*]
  return [list [llength $groups] $least $group_area]
}
