# Scan chains of a routed top, traced from each scan input through the
# flops' scan inputs, in the flow's report format

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_*  { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_*    -
      sg13g2_dlygate* -
      sg13g2_inv_*    { set net [[$inst findITerm A] getNet] }
      default         { break }
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

# Buffers, delay cells and inverters (repair uses inverter pairs) on a scan path
proc is_pass {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [string match sg13g2_inv_* $name]}]
}

# The flops that a net reaches on their scan inputs, through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_pass $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc scan_ports_reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach port [$current getBTerms] {
      lappend found [$port getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] && [is_pass [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Chains in their order, from each top-level scan input
proc trace_chains {} {
  set chains {}
  for {set index $::scan_chain_offset} {$index < $::scan_chain_offset + $::scan_chains} {incr index} {
    set port [[ord::get_db_block] findBTerm scan_in\[$index\]]
    set members {}
    set net [$port getNet]
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        break
      }
      set flop [lindex $next 0]
      if {$flop in $members} {
        error "chain $index loops at [$flop getName]"
      }
      lappend members $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {"scan_out\[$index\]" ni [scan_ports_reached $net] || [llength [scan_loads $net]]} {
      error "chain $index does not end on scan_out\[$index\] after [llength $members] flops"
    }
    dict set chains $index $members
  }
  return $chains
}

proc chain_table {} {
  set lines {}
  dict for {index members} [trace_chains] {
    lappend lines [format "chain %2d clock %-10s flops %4d first %s last %s" $index \
      [clock_root [[lindex $members 0] findITerm CLK]] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  return [join $lines \n]
}
