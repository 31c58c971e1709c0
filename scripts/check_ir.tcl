# Static drop of both levels, with the partition fed where the top feeds it
# Usage: CHECK_LEVEL=top|track CHECK_DEF=FILE CHECK_POWER=instances.tsv CHECK_IR_DIR=DIR
#        [CHECK_LEFS="FILE ..."] [CHECK_PARTITION_POWER=instances.tsv] [CHECK_EDIT=FILE]
#        openroad -exit scripts/check_ir.tcl

set check_name ir
source [file join [file dirname [info script]] check_common.tcl]

set supply_volts 1.2
set limit_pct    3.0
set share_pct(track) 1.0
set share_pct(top)   2.0
set partition    [check_env CHECK_PARTITION ste_track]
set rails        {VDD VSS}

set level [check_env CHECK_LEVEL]
set ir_dir [check_env CHECK_IR_DIR]
check_guard inputs {
  if {$level ni {track top}} {
    error "CHECK_LEVEL must be track or top"
  }
  if {$ir_dir eq ""} {
    error "CHECK_IR_DIR names no folder"
  }
  file mkdir $ir_dir
  # A partition run must never read the feeds of an older top run
  if {$level eq "top"} {
    file delete -force {*}[glob -nocomplain $ir_dir/*.vsrc $ir_dir/*.voltage.csv $ir_dir/top.txt]
  }
  read_kit_lefs
  read_def [check_file [check_env CHECK_DEF]]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Workload power of each instance, in watts, from the sign-off's power report
proc read_power {path} {
  set channel [open [check_file $path] r]
  gets $channel header
  if {[lindex [split $header \t] end] ne "total_w"} {
    close $channel
    error "$path: last column is not total_w"
  }
  set power [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [expr {max(0.0, [lindex $fields end])}]
  }
  close $channel
  return $power
}

# Strap and pin shapes of one net on one layer, as {x0 y0 x1 y1} in dbu
proc net_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# A point of the master placed in the instance, and a placed point back
proc flip {inst x y} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]] }
    MY   { return [list [expr {[$box xMin] + $width - $x}] [expr {$y + [$box yMin]}]] }
    MX   { return [list [expr {$x + [$box xMin]}] [expr {[$box yMin] + $height - $y}]] }
    R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
  }
  error "[$inst getName]: orientation [$inst getOrient] is not handled"
}
proc unflip {inst x y} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MY   { return [list [expr {[$box xMin] + [$master getWidth] - $x}] [expr {$y - [$box yMin]}]] }
    MX   { return [list [expr {$x - [$box xMin]}] [expr {[$box yMin] + [$master getHeight] - $y}]] }
    R180 { return [list [expr {[$box xMin] + [$master getWidth] - $x}] [expr {[$box yMin] + [$master getHeight] - $y}]] }
  }
  error "[$inst getName]: orientation [$inst getOrient] is not handled"
}

# The instance's pin shapes of one net on one layer, placed
proc pin_shapes {inst net layer} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$net getName]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lassign [flip $inst [$box xMin] [$box yMin]] ax ay
        lassign [flip $inst [$box xMax] [$box yMax]] bx by
        lappend shapes [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      }
    }
  }
  return $shapes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Feed points as the solver reads them: x, y and size in um, and the volts
proc write_feeds {path points volts} {
  set channel [open $path w]
  foreach point $points {
    lassign $point x y size
    puts $channel [format "%.3f,%.3f,%.3f,%g" [um $x] [um $y] [um $size] $volts]
  }
  close $channel
}

# Worst drop on a rail from the solver's voltage at every instance terminal,
# in mV, with where it lies; terms narrows it to terminals of those names
proc worst_drop {path rail volts {terms {}}} {
  set channel [open [check_file $path] r]
  gets $channel header
  set worst -1.0
  set where {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {[llength $terms] && $terminal ni $terms} {
      continue
    }
    set drop [expr {$rail eq "VSS" ? $voltage * 1000.0 : ($volts - $voltage) * 1000.0}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance/$terminal ($x, $y)"
    }
  }
  close $channel
  if {$worst < 0} {
    error "$path: no terminal found"
  }
  return [list $worst $where]
}

proc solve {rail feeds stem} {
  analyze_power_grid -net $rail -vsrc $feeds -voltage_file $stem.voltage.csv
}

check_guard power {
  set power [read_power [check_env CHECK_POWER]]
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
      GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
  }
  set total 0.0
  set partitions {}
  if {$level eq "top"} {
    set partition_power 0.0
    dict for {name watts} [read_power [check_env CHECK_PARTITION_POWER]] {
      set partition_power [expr {$partition_power + $watts}]
    }
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set watts [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
    # The top's report gives a partition no power of its own, so each copy
    # draws the partition's whole workload power, as the sign-off counts it
    if {$level eq "top" && [[$inst getMaster] getName] eq $partition} {
      lappend partitions $inst
      set watts $partition_power
    }
    if {$watts > 0} {
      psm::set_inst_power $inst [sta::cmd_scene] $watts
      set total [expr {$total + $watts}]
    }
  }
  puts [format "level %s, workload power %.2f mW, %s" $level [expr {$total * 1e3}] [check_env CHECK_POWER]]
  if {$total <= 0} {
    error "no instance draws power"
  }
  apply_check_edit
}

# Top: fed at both ends of every TopMetal2 strap, at the die's edges. The
# partition's feeds are where those straps cross its TopMetal1 pins.
if {$level eq "top"} {
  if {[llength $partitions] != 4} {
    check_fail "expected four instances of $partition, found [llength $partitions]"
  }
  set results [open $ir_dir/top.txt w]
  foreach rail $rails {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
      check_fail "no net $rail"
    }
    set straps [net_shapes $net TopMetal2]
    set feeds {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 - $x0 >= $y1 - $y0} {
        set size [expr {$y1 - $y0}]
        set middle [expr {($y0 + $y1) / 2}]
        lappend feeds [list [expr {$x0 + $size / 2}] $middle $size] [list [expr {$x1 - $size / 2}] $middle $size]
      } else {
        set size [expr {$x1 - $x0}]
        set middle [expr {($x0 + $x1) / 2}]
        lappend feeds [list $middle [expr {$y0 + $size / 2}] $size] [list $middle [expr {$y1 - $size / 2}] $size]
      }
    }
    if {![llength $feeds]} {
      check_fail "$rail has no TopMetal2 strap"
    }
    if {[info exists ::single_feed]} {
      set feeds [list [lindex [lsort -integer -index 0 [lmap feed $feeds {
        list [expr {[lindex $feed 0] + [lindex $feed 1]}] $feed
      }]] 0 1]]
    }
    write_feeds $ir_dir/top_$rail.vsrc $feeds [expr {$rail eq "VSS" ? 0 : $supply_volts}]
    puts "$rail: [llength $straps] TopMetal2 straps, [llength $feeds] feed points"

    foreach inst $partitions {
      set crossings [dict create]
      foreach pin [pin_shapes $inst $net TopMetal1] {
        foreach strap $straps {
          set cross [overlap $pin $strap]
          if {$cross eq {}} {
            continue
          }
          lassign $cross x0 y0 x1 y1
          lassign [unflip $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
          set size [expr {min($x1 - $x0, $y1 - $y0)}]
          if {![dict exists $crossings "$x $y"] || [dict get $crossings "$x $y"] < $size} {
            dict set crossings "$x $y" $size
          }
        }
      }
      set crossings [lmap {point size} $crossings {list {*}$point $size}]
      if {![llength $crossings]} {
        check_fail "$rail: no TopMetal2 strap crosses a TopMetal1 pin of [$inst getName]"
      }
      write_feeds $ir_dir/[$inst getName]_$rail.vsrc $crossings [expr {$rail eq "VSS" ? 0 : $supply_volts}]
      puts "$rail: [llength $crossings] crossings on [$inst getName] ([$inst getOrient])"
    }

    check_guard "solve $rail" {
      solve $rail $ir_dir/top_$rail.vsrc $ir_dir/top_$rail
    }
    lassign [worst_drop $ir_dir/top_$rail.voltage.csv $rail $supply_volts] drop where
    puts $results [list $rail top $drop $where]
    if {$rail eq "VDD"} {
      lassign [worst_drop $ir_dir/top_$rail.voltage.csv $rail $supply_volts {VDDARRAY!}] drop where
      puts $results [list VDDARRAY top $drop $where]
    }
  }
  close $results
  puts "PASS $check_name: top drop and the partition's feed points written to $ir_dir"
  exit 0
}

# Partition: each placed copy fed at its own crossings, then the top's drop added
check_guard "top results" {
  set channel [open [check_file $ir_dir/top.txt] r]
  set top_results [split [string trim [read $channel]] \n]
  close $channel
}
foreach line $top_results {
  lassign $line rail - drop where
  set top_drop($rail) $drop
  set top_where($rail) $where
}

set copies [lsort [lmap path [glob -nocomplain $ir_dir/u_track*_VDD.vsrc] {
  string range [file tail $path] 0 end-9
}]]
if {[llength $copies] != 4} {
  check_fail "expected feed points of four copies in $ir_dir, found [llength $copies]"
}
foreach rail $rails {
  foreach copy $copies {
    set feeds $ir_dir/${copy}_$rail.vsrc
    if {[info exists ::single_feed]} {
      set channel [open [check_file $feeds] r]
      set points [split [string trim [read $channel]] \n]
      close $channel
      set nearest [lindex [lsort -real -index 0 [lmap point $points {
        lassign [split $point ,] x y
        list [expr {$x + $y}] $point
      }]] 0 1]
      set feeds $ir_dir/${copy}_${rail}_single.vsrc
      set channel [open $feeds w]
      puts $channel $nearest
      close $channel
    }
    check_guard "solve $rail, $copy" {
      solve $rail $feeds $ir_dir/${copy}_$rail
    }
    set voltages $ir_dir/${copy}_$rail.voltage.csv
    set track_drop($rail,$copy) [worst_drop $voltages $rail $supply_volts]
    if {$rail eq "VDD"} {
      set track_drop(VDDARRAY,$copy) [worst_drop $voltages $rail $supply_volts {VDDARRAY!}]
    }
  }
}

# Per rail: worst copy plus the top's worst, each against its share
set failed {}
puts ""
puts [format "%-9s %-9s %9s %7s %7s  %s" rail level drop_mv pct share where]
foreach rail [list {*}$rails VDDARRAY] {
  set worst -1.0
  foreach copy $copies {
    lassign $track_drop($rail,$copy) drop where
    if {$drop > $worst} {
      set worst $drop
      set worst_where "$copy: $where"
    }
  }
  # The partition's array supply is fed through the top's VDD
  set feeder [expr {$rail eq "VDDARRAY" ? "VDD" : $rail}]
  set total [expr {$worst + $top_drop($feeder)}]
  foreach {label drop share where} [list partition $worst $share_pct(track) $worst_where top $top_drop($feeder) $share_pct(top) $top_where($feeder)] {
    set pct [expr {$drop / ($supply_volts * 10.0)}]
    set state [expr {$pct > $share ? "over share" : "within share"}]
    puts [format "%-9s %-9s %9.3f %6.3f%% %6.1f%%  %s, %s" $rail $label $drop $pct $share $state $where]
  }
  set pct [expr {$total / ($supply_volts * 10.0)}]
  puts [format "%-9s %-9s %9.3f %6.3f%% %6.1f%%" $rail sum $total $pct $limit_pct]
  if {$pct > $limit_pct} {
    lappend failed [format "%s %.2f%%" $rail $pct]
  }
}
puts [format "top SRAMs' array supply: %.3f mV at %s" $top_drop(VDDARRAY) $top_where(VDDARRAY)]
puts ""
foreach copy $copies {
  puts [format "%-9s VDD %.3f mV, VSS %.3f mV, VDDARRAY %.3f mV" $copy \
    [lindex $track_drop(VDD,$copy) 0] [lindex $track_drop(VSS,$copy) 0] [lindex $track_drop(VDDARRAY,$copy) 0]]
}
check_verdict [expr {![llength $failed]}] \
  [expr {[llength $failed] ? "over $limit_pct% of $supply_volts V: [join $failed {, }]" : "every rail within $limit_pct% of $supply_volts V"}]
