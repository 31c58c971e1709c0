# Scan chains stitched by location, one clock per chain

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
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

proc is_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach stage $::first_stages {
    if {[string first $stage $name] >= 0} {
      return 1
    }
  }
  return 0
}

# Scan flops by clock
array set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend flops([clock_root [$inst findITerm CLK]]) $inst
  }
}
# Chains per clock, in the order of the ports, as the constraints give them
set clocks {}
set used 0
foreach {clock count} $scan_chain_clocks {
  if {![info exists flops($clock)]} {
    error "no scan flops on $clock"
  }
  if {[llength $flops($clock)] > $count * $scan_chain_limit} {
    error "[llength $flops($clock)] flops on $clock need more than $count chains of $scan_chain_limit"
  }
  lappend clocks $clock
  set chains($clock) $count
  incr used $count
}
foreach clock [array names flops] {
  if {$clock ni $clocks} {
    error "[llength $flops($clock)] scan flops on $clock, which has no chain"
  }
}
if {$used != $scan_chains} {
  error "$used chains planned for $scan_chains port pairs"
}

# Order by location: a serpentine through horizontal strips
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $strip)}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Clock gate nearest a clock pin, or "" for a pin on the ungated clock
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_*  { return [$inst getName] }
      sg13g2_buf_*    -
      sg13g2_dlygate* -
      sg13g2_inv_*    { set net [[$inst findITerm A] getNet] }
      default         { break }
    }
  }
  return ""
}

# Distance between two flops, in database units
proc flop_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest flop first from a starting point, then the path shortened by
# reversing stretches of it wherever that saves wire
proc short_path {insts x y} {
  set path {}
  set left $insts
  while {[llength $left]} {
    set best -1
    set nearest 0
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set inst [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
    lappend path $inst
    lassign [$inst getLocation] x y
  }

  set count [llength $path]
  for {set pass 0} {$pass < 3} {incr pass} {
    set better 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[flop_distance $a $c] + [flop_distance $b $d] < [flop_distance $a $b] + [flop_distance $c $d]} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          set better 1
        }
      }
    }
    if {!$better} {
      break
    }
  }
  return $path
}

# The flops behind each clock gate in a short path of their own, each gate's
# group taken next whose nearest flop lies closest to where the last ended
proc order_by_gate {insts} {
  array set members {}
  foreach inst $insts {
    lappend members([clock_gate_of [$inst findITerm CLK]]) $inst
  }
  set ordered {}
  set x 0
  set y 0
  while {[array size members]} {
    set best -1
    foreach gate [array names members] {
      foreach inst $members($gate) {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set next $gate
        }
      }
    }
    set path [short_path $members($next) $x $y]
    unset members($next)
    set ordered [concat $ordered $path]
    lassign [[lindex $path end] getLocation] x y
  }
  return $ordered
}

proc output_net {inst} {
  set q   [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc is_buffer {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# The scan outputs are tied low in the RTL: the chain's last flop takes over
# the port, through the port's own buffer where synthesis left one
proc drive_port {name net} {
  set port     [[ord::get_db_block] findBTerm $name]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
    set alone  [expr {[llength [$port_net getBTerms]] == 1 && [llength [$port_net getITerms]] == 1}]
    if {$driver ne "" && $alone && [is_buffer [[$driver getInst] getMaster]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $net
      return
    }
    $port disconnect
  }
  $port connect $net
}

set strip [expr {30.0 * $dbu}]
set index $scan_chain_offset
set report {}
# A level may keep each clock gate's flops together: a link from one gated
# branch of the tree into another sees the skew between the branches, and
# hold repair pads every such shift path
set by_gate [expr {[info exists scan_order_by_gate] && $scan_order_by_gate}]
foreach clock $clocks {
  if {$by_gate} {
    set ordered [order_by_gate $flops($clock)]
  } else {
    set ordered [serpentine $flops($clock) $strip]
  }
  set count   [llength $ordered]
  set start   0
  for {set chain 0} {$chain < $chains($clock)} {incr chain} {
    set end  [expr {int(round(($chain + 1) * $count / double($chains($clock))))}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end

    # No chain may end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set k $last} {$k >= 0 && [is_first_stage [lindex $members $k]]} {incr k -1} {}
    if {$k < 0} {
      error "chain $index holds only synchronizer first stages"
    }
    if {$k != $last} {
      set moved   [lindex $members $k]
      set members [concat [lreplace $members $k $k] [list $moved]]
    }

    set previous [port_net scan_in\[$index\]]
    foreach flop $members {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $flop]
    }
    drive_port scan_out\[$index\] $previous

    lappend report [format "chain %2d clock %-10s flops %4d first %s last %s" $index $clock \
      [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

stage_report scan_chains [join $report \n]
save_stage 5_scan_stitch
write_verilog $build_dir/5_scan_stitch.v
