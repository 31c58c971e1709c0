# Clock network by odb: trunk nets, leaf nets and their loads

proc is_clock_buffer {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc is_clock_gate {master} {
  return [string match sg13g2_*lgcp_* [$master getName]]
}

# A hardened partition's clock pin is a trunk load; an SRAM's is a sink
proc is_partition {master} {
  return [expr {[$master isBlock] && [$master getName] ni $::sram_masters}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Every net of the clock network behind the given ports, through buffers,
# inverters and clock gates
proc clock_network {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Loads of a clock net: {trunk_loads sinks}, as lists of iterms. Output
# ports of the net count as trunk loads.
proc clock_loads {net} {
  set trunk {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[is_clock_buffer $master] || [is_partition $master]} {
      lappend trunk $iterm
    } else {
      lappend sinks $iterm
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend trunk $port
    }
  }
  return [list $trunk $sinks]
}

proc trunk_nets {ports} {
  set trunks {}
  foreach net [clock_network $ports] {
    lassign [clock_loads $net] trunk sinks
    if {[llength $trunk]} {
      lappend trunks $net
    }
  }
  return $trunks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Cut obstructions in a strip outside every macro's edges: no trunk drops
# from Metal5 to Metal4 where a double-width wire could not keep double
# spacing to the macro
proc keep_drops_off_macros {cut_layer width} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $cut_layer]
  set strip [expr {round($width * [$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  set strips 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    foreach side [list \
      [list [expr {$x1 - $strip}] [expr {$y1 - $strip}] $x1 [expr {$y2 + $strip}]] \
      [list $x2 [expr {$y1 - $strip}] [expr {$x2 + $strip}] [expr {$y2 + $strip}]] \
      [list $x1 [expr {$y1 - $strip}] $x2 $y1] \
      [list $x1 $y2 $x2 [expr {$y2 + $strip}]]] {
      lassign $side low_x low_y high_x high_y
      set low_x  [expr {max($low_x, [$die xMin])}]
      set low_y  [expr {max($low_y, [$die yMin])}]
      set high_x [expr {min($high_x, [$die xMax])}]
      set high_y [expr {min($high_y, [$die yMax])}]
      if {$high_x > $low_x && $high_y > $low_y} {
        odb::dbObstruction_create $block $layer $low_x $low_y $high_x $high_y
        incr strips
      }
    }
  }
  return $strips
}

# Empty sites on both sides of the cells whose names match. The padding is not
# kept in the design, so every stage that legalizes sets it again.
proc pad_balance_buffers {patterns sites} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
        break
      }
    }
  }
  if {[llength $names]} {
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  }
  return [llength $names]
}

proc is_clock_sink {master} {
  return [expr {![string match sg13g2_antenna* [$master getName]]}]
}

# Clock sinks in groups that one buffer can delay together: the sinks behind
# each clock gate form one group, rooted at the gate's output net; sinks
# reached through no gate group by the net that drives them. Returns a dict
# of root net name to the sinks' pin names. Clock gates' own clock pins and
# antenna diodes are no sinks here.
proc clock_sink_groups {ports} {
  set block [ord::get_db_block]
  set groups [dict create]
  set pending {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend pending [list $net ""]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net root
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [$output getName]]
        }
      } elseif {[is_clock_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $root]
          }
        }
      } elseif {![is_partition $master] && [is_clock_sink $master]} {
        set key [expr {$root eq "" ? [$net getName] : $root}]
        dict lappend groups $key [iterm_name $iterm]
      }
    }
  }
  return $groups
}

proc sink_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no rising clock arrival at $pin"
}

proc group_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sink_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tree nets below each clock net, and the sink groups directly on it
proc clock_tree_shape {ports groups} {
  set block [ord::get_db_block]
  set sink_group [dict create]
  dict for {root pins} $groups {
    foreach pin $pins {
      dict set sink_group $pin $root
    }
  }
  set children [dict create]
  set direct   [dict create]
  set parent   [dict create]
  foreach net [clock_network $ports] {
    set name [$net getName]
    dict set children $name {}
    dict set direct $name {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_buffer $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict lappend children $name [[$output getNet] getName]
            dict set parent [[$output getNet] getName] $name
          }
        }
      } elseif {[dict exists $sink_group [iterm_name $iterm]]} {
        set group [dict get $sink_group [iterm_name $iterm]]
        if {$group ni [dict get $direct $name]} {
          dict lappend direct $name $group
        }
      }
    }
  }
  return [list $children $direct $parent]
}

# Gated and ungated branches of the tree balanced against each other: the
# builder balances each gate's subtree on its own, and the branches' mean
# arrivals came out up to 0.54 ns apart at the slow corner. The aim is the
# latest branch's mean. A net's room is the aim less the latest mean of the
# branches below it; SRAM clock pins have none, since an SRAM's inputs need
# the larger hold margin. Each round puts one buffer after the driver of
# every net that has at least the threshold of room while its parent net has
# less, so that a delay shared by many branches is one buffer high in the
# tree. Returns the buffers added, the spread of the branch means before and
# after, and the branches still early by more than the threshold.
proc balance_clock_branches {ports cell corner threshold rounds} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set spread_before ""
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    set groups [clock_sink_groups $ports]
    set means [dict create]
    set fixed {}
    dict for {root pins} $groups {
      dict set means $root [group_mean $pins $corner]
      foreach pin $pins {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
          lappend fixed $root
          break
        }
      }
    }
    set values {}
    dict for {root mean} $means {
      if {$root ni $fixed} {
        lappend values $mean
      }
    }
    set values [lsort -real $values]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    if {$round == 0} {
      set target [lindex $values end]
      set spread_before $spread
    }
    lassign [clock_tree_shape $ports $groups] children direct parent
    # Latest mean below each net, leaves first
    set latest [dict create]
    set order [dict keys $children]
    set pending $order
    while {[llength $pending]} {
      set next {}
      foreach name $pending {
        set ready 1
        foreach child [dict get $children $name] {
          if {![dict exists $latest $child]} {
            set ready 0
            break
          }
        }
        if {!$ready} {
          lappend next $name
          continue
        }
        set value -1e9
        foreach group [dict get $direct $name] {
          set mean [expr {$group in $fixed ? $target : [dict get $means $group]}]
          set value [expr {max($value, $mean)}]
        }
        foreach child [dict get $children $name] {
          set value [expr {max($value, [dict get $latest $child])}]
        }
        dict set latest $name $value
      }
      if {[llength $next] == [llength $pending]} {
        error "clock network has a loop"
      }
      set pending $next
    }
    set chosen {}
    dict for {name value} $latest {
      if {$value < -1e8 || $target - $value < $threshold} {
        continue
      }
      if {[dict exists $parent $name]} {
        set up [dict get $latest [dict get $parent $name]]
        if {$target - $up >= $threshold} {
          continue
        }
      }
      lappend chosen $name
    }
    set early [llength [lmap v $values {if {$v < $target - $threshold} {set v} else continue}]]
    puts [format "clock balance round %d: %d branches, aim %.3f ns, means %.3f to %.3f ns, %d early, %d buffers placed" \
      $round [llength $values] $target [lindex $values 0] [lindex $values end] $early [llength $chosen]]
    if {[llength $chosen] == 0 || $round == $rounds} {
      break
    }
    foreach name $chosen {
      set driver [net_driver [$block findNet $name]]
      set box    [[$driver getInst] getBBox]
      set location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
      set buffer "clock_balance_$added"
      insert_buffer -buffer_cell $cell -net $name -location $location -buffer_name $buffer -net_name $buffer
      incr added
    }
    estimate_parasitics -placement
  }
  return [list $added $spread_before $spread $early]
}

# Nets that case analysis holds read as constants, so no repair sees their
# slew and a later one may size their drivers down. Every buffer and inverter
# on such a port's tree is held as the tree stage left it.
proc hold_case_drivers {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
      error "no net on $port"
    }
    lappend pending $net
  }
  set seen {}
  set held {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_buffer [$inst getMaster]]} {
        continue
      }
      lappend held [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {[llength $held]} {
    set_dont_touch $held
  }
  return [llength $held]
}
