# ECO on the routed top: the change's cells, their places, clocks and scan

source [file join [file dirname [info script]] .. common.tcl]
read_slow_liberty
read_db $::env(ECO_START)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set touched [dict create]
set lines {}
set eco_padding 4

proc touch {net reason} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict lappend ::touched [$net getName] $reason
  }
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach port [$net getBTerms] {
    return [centre $port]
  }
  error "net [$net getName] has no driver"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed top"
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    touch $net new
  }
  return $net
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

# Fill makes way for the new cells, and comes back at the end
set fillers 0
foreach inst [$block getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# Cells that the change retires
set emptied {}
foreach name $eco_retire {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to retire"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net "lost a pin"
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
}
set destroyed_nets 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# New cells and their first places. A new register starts at the middle of
# the registers on its clock gate; logic cells then move to the mean place of
# what they connect, for a fixed number of rounds.
proc gate_flops {gate_name} {
  set gate [$::block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  set flops {}
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $net} {
        lappend flops $inst
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return [list $flops $leaves]
}

set fixed [dict create]
set place [dict create]
set links [dict create]
set inst_of [dict create]

foreach register $eco_registers {
  lassign $register name master_name pins
  set gate [lindex [dict get $pins CLK] 1]
  lassign [gate_flops $gate] flops leaves
  if {![llength $flops]} {
    error "clock gate $gate has no registers to stand beside"
  }
  set x 0
  set y 0
  foreach flop $flops {
    lassign [centre $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set scan_master [scan_twin $master_name]
  if {$scan_master eq ""} {
    error "no scan flop for $master_name"
  }
  set inst [odb::dbInst_create $block [master $scan_master] $name]
  dict set inst_of $name $inst
  dict set place $name [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  dict set fixed $name 1
}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [odb::dbInst_create $block [master $master_name] $name]
  dict set inst_of $name $inst
  dict set place $name {}
}

# Clocks: each new register goes on the nearest leaf net of its gate's tree
# that has room under the cluster size. Where none is near enough, a new
# leaf buffer of the same cell as the nearest leaf's, on that leaf's own
# input net, so that it sits at the same depth and load as its neighbours.
set new_leaves {}
set leaf_count 0

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A new leaf buffer is not placed yet: its first place stands in
proc leaf_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::place [[$iterm getInst] getName]]} {
      return [dict get $::place [[$iterm getInst] getName]]
    }
  }
  return [driver_place $net]
}
set clocked_on_leaves 0
foreach register $eco_registers {
  lassign $register name master_name pins
  set gate [lindex [dict get $pins CLK] 1]
  lassign [gate_flops $gate] flops leaves
  set here [dict get $place $name]
  set best ""
  set nearest ""
  foreach leaf [concat $leaves [dict get [dict merge [dict create $gate {}] $new_leaves] $gate]] {
    set loads [expr {[llength [$leaf getITerms]] - 1}]
    set far [distance [leaf_place $leaf] $here]
    set driver [leaf_driver $leaf]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
      if {[expr {[llength [$parent getITerms]] - 1}] < $clock_cluster_size && ($nearest eq "" || $far < $nearest_far)} {
        set nearest $leaf
        set nearest_far $far
      }
    }
    if {$loads < $clock_cluster_size && $far <= $clock_cluster_diameter * $dbu && ($best eq "" || $far < $best_far)} {
      set best $leaf
      set best_far $far
    }
  }
  if {$best eq "" && $nearest eq ""} {
    # No room for another leaf: the nearest leaf with room, however far
    foreach leaf [concat $leaves [dict get [dict merge [dict create $gate {}] $new_leaves] $gate]] {
      set far [distance [leaf_place $leaf] $here]
      if {[llength [$leaf getITerms]] - 1 < $clock_cluster_size && ($best eq "" || $far < $best_far)} {
        set best $leaf
        set best_far $far
      }
    }
    if {$best eq ""} {
      error "$name: no leaf of $gate with room"
    }
  }
  if {$best eq ""} {
    set driver [leaf_driver $nearest]
    set parent [[$driver findITerm A] getNet]
    set buffer_name "$eco_prefix[format clock_leaf_%02d [incr leaf_count]]"
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    [$buffer findITerm A] connect $parent
    set best [new_net ${buffer_name}_net]
    [$buffer findITerm X] connect $best
    touch $parent "gained a pin"
    dict set place $buffer_name $here
    dict set fixed $buffer_name 1
    dict set inst_of $buffer_name $buffer
    dict lappend new_leaves $gate $best
    lappend lines "new leaf buffer $buffer_name ([[$driver getMaster] getName]) beside [$driver getName], on [$parent getName]"
  } else {
    incr clocked_on_leaves
  }
  [[dict get $inst_of $name] findITerm CLK] connect $best
  touch $best "gained a pin"

  # The register stands among its leaf's other registers
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$best getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || [dict exists $inst_of [$sink getName]]} {
      continue
    }
    lassign [centre $sink] sx sy
    set sum_x [expr {$sum_x + $sx}]
    set sum_y [expr {$sum_y + $sy}]
    incr count
  }
  if {$count} {
    dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Where each new cell's pins lead: new nets join new cells, routed nets and
# reconnected pins give fixed places
set members [dict create]
foreach item [concat $eco_registers $eco_cells] {
  lassign $item name master_name pins
  foreach {pin spec} $pins {
    lassign $spec kind value
    if {$kind eq "new"} {
      dict lappend members $value $name
    }
  }
}
foreach item [concat $eco_registers $eco_cells] {
  lassign $item name master_name pins
  foreach {pin spec} $pins {
    lassign $spec kind value
    switch $kind {
      new {
        foreach other [dict get $members $value] {
          if {$other ne $name} {
            dict lappend links $name [list cell $other]
          }
        }
      }
      routed {
        set sum_x 0
        set sum_y 0
        foreach candidate $value {
          lassign [driver_place [find_net $candidate]] px py
          set sum_x [expr {$sum_x + $px}]
          set sum_y [expr {$sum_y + $py}]
        }
        dict lappend links $name [list point [list [expr {$sum_x / [llength $value]}] [expr {$sum_y / [llength $value]}]]]
      }
    }
  }
}
foreach move $eco_reconnect {
  lassign $move kind instance pin spec
  lassign $spec spec_kind value
  if {$kind ne "register" || $spec_kind ne "new"} {
    continue
  }
  set target [$block findInst $instance]
  foreach driver [dict get $members $value] {
    dict lappend links $driver [list point [centre $target]]
  }
}

# Unplaced cells start at the mean of their fixed points
foreach name [dict keys $place] {
  if {[dict exists $fixed $name]} {
    continue
  }
  set points {}
  foreach link [dict get $links $name] {
    if {[lindex $link 0] eq "point"} {
      lappend points [lindex $link 1]
    } elseif {[dict exists $fixed [lindex $link 1]]} {
      lappend points [dict get $place [lindex $link 1]]
    }
  }
  if {![llength $points]} {
    set core_box [$block getCoreArea]
    set points [list [list [$core_box xCenter] [$core_box yCenter]]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach name [dict keys $place] {
    if {[dict exists $fixed $name]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach link [dict get $links $name] {
      lassign $link kind value
      set point [expr {$kind eq "point" ? $value : [dict get $place $value]}]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
    dict set place $name [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

# Connections: of the routed nets that carry a signal (its buffered copies
# among them), each pin takes the one whose driver is nearest
proc connect_spec {inst pin spec} {
  lassign $spec kind value
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  switch $kind {
    new {
      $iterm connect [new_net $value]
    }
    routed {
      set here [dict get $::place [$inst getName]]
      set best ""
      set ports {}
      foreach candidate $value {
        set net [find_net $candidate]
        if {[llength [$net getBTerms]]} {
          lappend ports $net
          continue
        }
        set far [distance [driver_place $net] $here]
        if {$best eq "" || $far < $best_far} {
          set best $net
          set best_far $far
        }
      }
      if {$best eq ""} {
        set best [input_buffer [lindex $ports 0]]
      }
      $iterm connect $best
      touch $best "gained a pin"
    }
    tie {
      set name "$::eco_prefix[format tie_%03d [incr ::tie_count]]"
      set cell [odb::dbInst_create $::block [master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] $name]
      set net [new_net ${name}_net]
      [$cell findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
      $iterm connect $net
      dict set ::place $name [dict get $::place [$inst getName]]
      dict set ::inst_of $name $cell
      lappend ::ties $name
    }
    clock {
    }
    default {
      error "[$inst getName]/$pin: no connection of kind $kind"
    }
  }
}

set tie_count 0
set ties {}

# An input that no cell read before gets a buffer at its port, of the cell
# that the flow gave the other inputs
set input_buffers [dict create]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[string match input* [[$iterm getInst] getName]]} {
      set eco_input_buffer [[[$iterm getInst] getMaster] getName]
      break
    }
  }
  if {[info exists eco_input_buffer]} {
    break
  }
}
proc input_buffer {port_net} {
  if {[dict exists $::input_buffers [$port_net getName]]} {
    return [dict get $::input_buffers [$port_net getName]]
  }
  set name "$::eco_prefix[format input_%02d [expr {[dict size $::input_buffers] + 1}]]"
  set buffer [odb::dbInst_create $::block [master $::eco_input_buffer] $name]
  [$buffer findITerm A] connect $port_net
  set net [new_net ${name}_net]
  [$buffer findITerm X] connect $net
  touch $port_net "gained a pin"
  dict set ::place $name [centre [lindex [$port_net getBTerms] 0]]
  dict set ::inst_of $name $buffer
  dict set ::input_buffers [$port_net getName] $net
  return $net
}
foreach item [concat $eco_registers $eco_cells] {
  lassign $item name master_name pins
  set inst [dict get $inst_of $name]
  foreach {pin spec} $pins {
    connect_spec $inst $pin $spec
  }
}

# Pins that the change moves to the new logic
set moved_pins 0
foreach move $eco_reconnect {
  lassign $move kind instance pin spec
  if {$kind eq "output"} {
    set port [$block findBTerm $pin]
    set old [$port getNet]
    touch $old "lost a pin"
    $port disconnect
    lassign $spec spec_kind value
    if {$spec_kind eq "new"} {
      $port connect [new_net $value]
    } else {
      error "output $pin: no connection of kind $spec_kind"
    }
  } else {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "no cell $instance to reconnect"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet] "lost a pin"
    $iterm disconnect
    dict set place $instance [centre $inst]
    connect_spec $inst $pin $spec
  }
  incr moved_pins
}

# Scan: each new register goes into the chain of the nearest flop on the same
# clock, just ahead of that flop, while the chain stays within its limit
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
    set port [$::block findBTerm scan_in\[$index\]]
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

set chains [trace_chains]
set chain_of [dict create]
set clock_of [dict create]
dict for {index members} $chains {
  dict set clock_of $index [clock_root [[lindex $members 0] findITerm CLK]]
  foreach flop $members {
    dict set chain_of [$flop getName] $index
  }
}

set stitched 0
foreach register $eco_registers {
  set name [lindex $register 0]
  set inst [dict get $inst_of $name]
  set clock [clock_root [$inst findITerm CLK]]
  set here [dict get $place $name]
  set best ""
  dict for {index members} $chains {
    if {[dict get $clock_of $index] ne $clock || [llength $members] >= $scan_chain_limit} {
      continue
    }
    foreach flop $members {
      if {[dict exists $inst_of [$flop getName]]} {
        set point [dict get $place [$flop getName]]
      } else {
        set point [centre $flop]
      }
      set far [distance $point $here]
      if {$best eq "" || $far < $best_far} {
        set best $flop
        set best_far $far
        set best_chain $index
      }
    }
  }
  if {$best eq ""} {
    error "$name: no chain on $clock with room"
  }
  set ahead [$best findITerm SCD]
  set incoming [$ahead getNet]
  $ahead disconnect
  [$inst findITerm SCD] connect $incoming
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [new_net ${name}_scan_q]
    [$inst findITerm Q] connect $output
  }
  $ahead connect $output
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  touch $incoming "scan chain"
  touch $output "scan chain"
  touch [[$best findITerm SCE] getNet] "gained a pin"
  set members [dict get $chains $best_chain]
  set position [lsearch -exact $members $best]
  dict set chains $best_chain [linsert $members $position $inst]
  incr stitched
}

# Nets that the moved pins left with nothing on them
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}

# Legal places near the first ones, with every start cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $inst_of [$inst getName]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    lappend held [list $inst $status [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
set core [$block getCoreArea]
dict for {name inst} $inst_of {
  lassign [dict get $place $name] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set first $name [list $x $y]
}
# New cells keep a few sites apart, so that their pins and wires spread
# over more routing tracks
set_placement_padding -instances [get_cells [lmap inst [dict values $inst_of] {$inst getName}]] -left $eco_padding -right $eco_padding
detailed_placement
set moved_start 0
foreach item $held {
  lassign $item inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved_start
  }
}
if {$moved_start} {
  error "legalizing moved $moved_start start cells"
}
check_placement -verbose
connect_supplies

# Displacement from the first places, and every net of a moved new cell
set total 0
set worst 0
dict for {name inst} $inst_of {
  lassign [dict get $first $name] x y
  lassign [$inst getLocation] lx ly
  set shift [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
  set total [expr {$total + $shift}]
  set worst [expr {max($worst, $shift)}]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet] "pin of a new cell"
  }
}

# Chain report in the flow's format
set report {}
dict for {index members} [trace_chains] {
  if {[llength $members] > $scan_chain_limit} {
    error "chain $index holds [llength $members] flops"
  }
  lappend report [format "chain %2d clock %-10s flops %4d first %s last %s" $index [dict get $clock_of $index] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set out [open $build_dir/reports/scan_chains.txt w]
puts $out [join $report \n]
close $out

# Nets for the incremental route
set out [open $build_dir/reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out "$name [lsort -unique [dict get $touched $name]]"
}
close $out

array set kinds {}
dict for {name inst} $inst_of {
  incr kinds([[$inst getMaster] getName])
}
set lines [concat [list \
  "fill cells removed $fillers" \
  "cells retired [llength $eco_retire], nets left empty and removed $destroyed_nets" \
  "registers added [llength $eco_registers], logic cells added [llength $eco_cells], tie cells added [llength $ties]" \
  "pins moved to the new logic $moved_pins" \
  "registers on existing leaf nets $clocked_on_leaves, new leaf buffers $leaf_count" \
  "registers stitched into chains $stitched" \
  [format "legalizing: mean shift %.2f um, largest %.2f um, start cells moved %d" \
     [expr {$total / max(1, [dict size $inst_of])}] $worst $moved_start] \
  "input buffers added [dict size $input_buffers]" \
  "nets touched [dict size $touched]"] $lines [list "cells added by kind:"]]
foreach kind [lsort [array names kinds]] {
  lappend lines [format "  %-24s %d" $kind $kinds($kind)]
}
lappend lines {*}$report
stage_report eco_patch [join $lines \n]
save_stage 1_patch
