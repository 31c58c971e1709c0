# Hold at the top's input ports in shift, against the earlier of two references

source $flow_dir/top/clock_trunks.tcl
extract_parasitics -for_timing

# The flow reads the constraints with test_mode held at 0, so the ports' ways
# round the reset synchronizers, which test_mode opens in shift, are neither
# timed nor repaired. For hold from the ports the two readings differ in
# test_mode alone: both count from the same reference registers with a
# minimum input delay of 0, and the flow's reading only adds scan_en against
# clk_rfbus, which is tighter. So this step turns the case over and keeps the
# flow's reading otherwise.
set test_mode [get_ports $test_mode_port]
set hold_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] ^([join $clock_ports |])$]

# Flops of the partition, from its routed netlist
set flop_masters {}
foreach {plain scan} [array get scan_twins] {
  lappend flop_masters $plain $scan
}
set netlist [open $port_hold_partition_netlist]
set partition_flops 0
foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} [read $netlist]] {
  if {$master in $flop_masters} {
    incr partition_flops
  }
}
close $netlist
if {$partition_flops == 0} {
  error "no flops in $port_hold_partition_netlist"
}
set top_flops 0
foreach cell [all_registers -clock [get_clocks $clock_port] -edge_triggered] {
  if {[get_property $cell ref_name] in $flop_masters} {
    incr top_flops
  }
}

# The port budgets count from the mean clock arrival of the top's own
# registers, as the sign-off times the top. Timed flat, the mean takes in the
# partitions' registers too, which sit earlier, and the ports' hold is read
# against that earlier mean. The repair aims its margin past the earlier of
# the two. A partition's registers see its pin's arrival plus its own tree,
# from its view of the corner; no other clock reaches them.
proc clock_means {corner} {
  global partitions clock_port partition_flops top_flops
  set view [string map [list _slow.lib _$corner.lib] [lindex $::env(FLOW_EXTRA_LIBS) 0]]
  set top_mean [mean_clock_arrival $clock_port $corner]
  set sum [expr {$top_flops * $top_mean}]
  set count $top_flops
  foreach {name side orient} $partitions {
    set pin [get_pins $name/$clock_port]
    set arrival [expr {[clock_arrival $pin $corner] + [partition_latency $view [get_property $pin slew_max]]}]
    set sum [expr {$sum + $partition_flops * $arrival}]
    incr count $partition_flops
  }
  return [list $top_mean [expr {$sum / $count}]]
}

foreach corner $repair_corners {
  set means($corner) [clock_means $corner]
  lassign $means($corner) top_mean flat_mean
  set offset($corner) [expr {max(0.0, $top_mean - $flat_mean)}]
}

# Ends under the aim, as {port end clock corner slack aim pins}, shift reading
proc short_ends {} {
  global hold_ports repair_corners hold_margin clock_port offset test_mode
  set_case_analysis 1 $test_mode
  set found {}
  foreach corner $repair_corners {
    set most [expr {$hold_margin + $offset($corner)}]
    foreach port $hold_ports {
      foreach end [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] -slack_max $most \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_name [get_property $end startpoint_clock]]
        set aim [expr {$hold_margin + ($clock eq $clock_port ? $offset($corner) : 0.0)}]
        set slack [expr {[$end slack] * 1e9}]
        if {$slack < $aim} {
          lappend found [list $port [get_full_name [$end pin]] $clock $corner $slack $aim \
            [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]]
        }
      }
    }
  }
  set_case_analysis 0 $test_mode
  return $found
}

# The first pin on a path that no path from its port reaches in the flow's
# reading: a delay there changes no functional timing
proc entry_pin {port pins} {
  global entry_cache
  foreach pin [lrange $pins 1 end] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
      continue
    }
    if {![info exists entry_cache($port,$pin)]} {
      set entry_cache($port,$pin) [expr {![llength [find_timing_paths -path_delay min_max -from [get_ports $port] -through $sta_pin]]}]
    }
    if {$entry_cache($port,$pin)} {
      return $pin
    }
  }
  return ""
}

# A free stretch of row for a new cell, nearest the given point (um), so that
# no routed neighbour has to move for it
proc free_place {x y inst {reach_um ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set master [$inst getMaster]
  set width [$master getWidth]
  if {$reach_um eq ""} {
    set reach_um $::port_hold_reach
  }
  set reach [expr {round($reach_um * $dbu)}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {max([$box xMin], $x - $reach)}]
    set first [expr {[$box xMin] + (($first - [$box xMin] + $site - 1) / $site) * $site}]
    for {set left $first} {$left + $width <= min([$box xMax], $x + $reach)} {incr left $site} {
      set free 1
      foreach other $taken {
        lassign $other x1 y1 x2 y2
        if {$x1 < $left + $width && $x2 > $left && $y1 < [$box yMax] && $y2 > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for [$master getName] within $reach_um um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  return [lrange $best 1 end]
}

# One delay cell a round before each entry pin, routed at once
set lines {}
foreach corner $repair_corners {
  lappend lines [format "%-6s %s mean arrival: top %.3f ns, flat %.3f ns; aim %.3f ns past the top's reference" \
    $corner $clock_port {*}$means($corner) [expr {$hold_margin + $offset($corner)}]]
}
lappend lines "flops: top $top_flops, partition $partition_flops each"
set padded {}
set first {}
set cells 0
set rounds 0
while {$rounds < $port_hold_rounds} {
  array unset need
  foreach end [short_ends] {
    lassign $end port pin clock corner slack aim pins
    set entry [entry_pin $port $pins]
    if {$entry ne ""} {
      set need($entry) $port
      if {$rounds == 0} {
        lappend first $end
      }
    }
  }
  if {![array size need]} {
    break
  }
  incr rounds
  global_route -start_incremental
  foreach entry [lsort [array names need]] {
    set at [string last / $entry]
    set location [pin_location [string range $entry 0 $at-1] [string range $entry $at+1 end]]
    set inst [db_inst [insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $entry] -location $location \
      -buffer_name port_hold -net_name port_hold]]
    lassign [free_place {*}$location $inst] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr padded $need($entry)
    incr cells
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc_ports.rpt
  extract_parasitics -for_timing
}

# Outputs in the functional reading: a delay cell between a port and its
# buffer where the port's hold is under the same aim as the inputs'. Timed
# flat, the reference register of the result ports sat 17 ps later than the
# top's own at fast, and this session's single extraction, scaled for the slow
# corner, reads hold at fast higher than the sign-off's, so the result ports
# that passed the margin here came out at +0.007 ns flat.
proc short_outputs {} {
  global repair_corners hold_margin offset
  set found {}
  foreach corner $repair_corners {
    set aim [expr {$hold_margin + $offset($corner)}]
    foreach end [find_timing_paths -path_delay min -corner $corner -to [all_outputs] -slack_max $aim \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set port [get_full_name [$end pin]]
      if {![dict exists $found $port] || [$end slack] * 1e9 < [dict get $found $port]} {
        dict set found $port [expr {[$end slack] * 1e9}]
      }
    }
  }
  return $found
}

# A port whose setup can't take the delay cell keeps its hold as it is
proc port_slack {port delay} {
  set ends [find_timing_paths -path_delay $delay -to [get_ports $port]]
  if {![llength $ends]} {
    error "no $delay path to $port"
  }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}
set outputs_before {}
set outputs_kept {}
dict for {port slack} [short_outputs] {
  if {[port_slack $port max] < $port_hold_setup_room} {
    dict set outputs_kept $port $slack
  } else {
    dict set outputs_before $port $slack
  }
}
if {[dict size $outputs_before]} {
  global_route -start_incremental
  set block [ord::get_db_block]
  dict for {port slack} $outputs_before {
    set net [[$block findBTerm $port] getNet]
    set driver [net_driver $net]
    set location [pin_location [[$driver getInst] getName] [[$driver getMTerm] getName]]
    set inst [trunk_buffer $net $port_hold_cell $location port_hold]
    lassign [free_place {*}$location $inst $port_hold_output_reach] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr cells
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc_ports.rpt
  extract_parasitics -for_timing
}
set outputs_after [short_outputs]
lappend lines "output ports under the aim: [expr {[dict size $outputs_before] + [dict size $outputs_kept]}] before, [dict size $outputs_kept] of them without room for a delay cell, [dict size $outputs_after] after"
dict for {port slack} $outputs_kept {
  lappend lines [format "%-12s hold %.3f ns, left for want of setup (%.3f ns)" $port $slack [port_slack $port max]]
}
dict for {port slack} $outputs_before {
  lappend lines [format "%-12s hold %.3f ns, now %.3f ns; setup now %.3f ns" $port $slack \
    [port_slack $port min] [port_slack $port max]]
}

# Slack of the ends that were short, and what is still under the aim
lappend lines "cells $cells ($port_hold_cell), inputs in $rounds rounds"
dict for {port count} $padded {
  lappend lines "  $port: $count"
}
set_case_analysis 1 $test_mode
foreach end $first {
  lassign $end port pin clock corner slack aim
  set after [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] -to [get_pins $pin]]
  if {![llength $after]} {
    continue
  }
  lappend lines [format "%-12s to %s at %s: %.3f ns, now %.3f ns, aim %.3f ns" $port $pin $corner $slack \
    [expr {[[lindex $after 0] slack] * 1e9}] $aim]
}
set_case_analysis 0 $test_mode
set round_about 0
set timed 0
set worst {}
foreach end [short_ends] {
  lassign $end port pin clock corner slack aim pins
  if {[entry_pin $port $pins] eq ""} {
    incr timed
    if {$worst eq "" || $slack - $aim < [lindex $worst 0]} {
      set worst [list [expr {$slack - $aim}] $port $pin $corner $slack]
    }
  } else {
    incr round_about
  }
}
lappend lines "ends under the aim after: $round_about round the synchronizers, $timed timed by the flow's reading"
if {[llength $worst]} {
  lassign $worst margin port pin corner slack
  lappend lines [format "worst of these: %s to %s at %s, %.3f ns" $port $pin $corner $slack]
}
stage_report port_hold [join $lines \n]
