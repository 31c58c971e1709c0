# Spare groups of a routed level and the nets around them

set scan_enable_port scan_en

# Flop, gate or tie, by master
proc spare_role {master_name} {
  if {[string match sg13g2_*df* $master_name]} {
    return flop
  }
  if {[string match sg13g2_tie* $master_name]} {
    return tie
  }
  return gate
}

# Buffers, delay cells and inverters, which the scan paths and clock trees
# pass through
proc pass_through {master_name} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb|inv)} $master_name]
}

# Signal pins of one direction, supplies left out
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  return ""
}

# Where a net comes from through pass-through cells: {port NAME}, {pin INST/PIN},
# {undriven NET} or {open -}
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {open -}
    }
    set port [input_port $net]
    if {$port ne ""} {
      return [list port [$port getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    set inputs [signal_iterms $inst in]
    if {![pass_through [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
}

# Clock port behind a clock pin, through pass-through cells and clock gates,
# or "none"
proc clock_root {iterm} {
  if {$iterm eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set port [input_port $net]
    if {$port ne ""} {
      return [$port getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# Every load of a net through pass-through cells: {scan ITERM} for a scan
# data pin, {port NAME} for an output port, {pin ITERM} for any other pin
proc net_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
    set next {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} {
          lappend found [list port [$port getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set outputs [signal_iterms $inst out]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list scan $iterm]
        } elseif {[pass_through [[$inst getMaster] getName]] && [llength $outputs] == 1
                  && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend next [[lindex $outputs 0] getNet]
        } else {
          lappend found [list pin $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Chain and position (from 1) of every scan flop, walked from each scan_in
# port along the scan data pins, as a dict by instance name
proc scan_positions {block} {
  set positions {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
      continue
    }
    set net [$port getNet]
    set members {}
    while {$net ne "NULL"} {
      set next ""
      foreach load [net_loads $net] {
        if {[lindex $load 0] eq "scan"} {
          if {$next ne ""} {
            error "scan chain $chain forks after [llength $members] flops"
          }
          set next [[lindex $load 1] getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $positions [$next getName]]} {
        error "scan chain $chain runs into [$next getName] a second time"
      }
      lappend members [$next getName]
      dict set positions [$next getName] [list $chain [llength $members]]
      set net [[$next findITerm Q] getNet]
    }
    foreach name $members {
      dict lappend positions $name [llength $members]
    }
  }
  return $positions
}

# Spare cells by group number, from their names spare_NN_CELL_K
proc spare_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_([0-9]{2})_[a-z0-9]+_[0-9]+$} $name -> group]} {
      error "instance $name is named like a spare cell but has no group"
    }
    dict lappend groups $group $inst
  }
  return $groups
}

# Cell centre in microns
proc centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
