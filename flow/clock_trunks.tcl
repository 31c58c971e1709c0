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
