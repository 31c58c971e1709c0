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
