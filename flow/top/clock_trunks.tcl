# Trunk and leaf handling of the top's clock nets

proc microns_of {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  error "port $name has no pin shape"
}

proc port_x {name} {
  set box [port_box $name]
  return [microns_of [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc port_y {name} {
  set box [port_box $name]
  return [microns_of [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  return [list [microns_of [expr {([$box xMin] + [$box xMax]) / 2}]] [microns_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc partition_pins {side} {
  set pins {}
  foreach {name corner orient} $::partitions {
    if {[string match *_$side $corner]} {
      lappend pins [[[ord::get_db_block] findInst $name] findITerm clk_core]
    }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc sinks_of {net} {
  return [lindex [clock_loads $net] 1]
}

proc sinks_within {net low high west east} {
  set found {}
  foreach iterm [sinks_of $net] {
    lassign [pin_location [[$iterm getInst] getName] [[$iterm getMTerm] getName]] x y
    if {$y >= $low && $y < $high && $x >= $west && $x < $east} {
      lappend found $iterm
    }
  }
  return $found
}

proc sinks_matching {net pattern} {
  set found {}
  foreach iterm [sinks_of $net] {
    if {[string match $pattern [string map {\\ ""} [[$iterm getInst] getName]]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location [[$iterm getInst] getName] [[$iterm getMTerm] getName]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc db_inst {sta_inst} {
  return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}

# A buffer after a net's driver, taking every load
proc trunk_buffer {net cell location name} {
  return [db_inst [insert_buffer -buffer_cell $cell -net [$net getName] -location $location -buffer_name $name -net_name $name]]
}

# A buffer in front of some loads of a net
proc branch_buffer {cell location iterms name} {
  set pins [get_pins [lmap iterm $iterms {iterm_name $iterm}]]
  return [db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name]]
}

# A cell centred on a point in microns, for the next legalisation
proc move_inst {inst location} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
}

# Sinks on a net that also drives trunk loads move behind a leaf buffer
proc split_mixed_nets {ports cell} {
  set count 0
  foreach net [clock_network $ports] {
    lassign [clock_loads $net] trunk sinks
    if {[llength $sinks] > 0 && [llength $trunk] > 0} {
      branch_buffer $cell [centroid $sinks] $sinks leaf_[$net getName]
      incr count
    }
  }
  return $count
}

# Arrival of a pin's rising clock edge at one corner, midway between early and late
proc clock_arrival {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no rising clock arrival at $pin"
}

# Insertion delay of a partition's own tree behind its clock pin, midway
# between the early and late values of its Liberty view at the pin's slew
proc partition_latency {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \u007b\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $text -> template values]} {
      error "$liberty gives no ${kind}_clock_tree_path"
    }
    set values [split $values ,]
    set index {0.0}
    if {$template ne "scalar"} {
      regexp "lu_table_template\\($template\\) \u007b\[^\u007d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
      set index [split $index ,]
    }
    set latency [lindex $values end]
    for {set i 0} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        if {$i == 0} {
          set latency [lindex $values 0]
        } else {
          set low [lindex $index [expr {$i - 1}]]
          set high [lindex $index $i]
          set share [expr {($slew - $low) / ($high - $low)}]
          set latency [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        }
        break
      }
    }
    set total [expr {$total + $latency}]
  }
  return [expr {$total / 2}]
}

# Cells, trunk nets, insertion delay and clock-pin slew of each clock
proc clock_tree_report {ports} {
  set lines {}
  lappend lines [format "%-10s %6s %6s %6s %6s %9s %9s %9s" clock cells trunks leaves mixed slow_ns fast_ns slew_ns]
  foreach port $ports {
    set cells 0
    set mixed 0
    set trunks 0
    set leaves 0
    set slew 0.0
    foreach net [clock_network [list $port]] {
      lassign [clock_loads $net] trunk sinks
      if {[llength $trunk] > 0 && [llength $sinks] > 0} {
        incr mixed
      }
      if {[llength $trunk] > 0} {
        incr trunks
      } else {
        incr leaves
      }
      set driver [net_driver $net]
      if {$driver ne "" && [is_clock_buffer [[$driver getInst] getMaster]]} {
        incr cells
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set slew [expr {max($slew, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
        }
      }
    }
    lappend lines [format "%-10s %6d %6d %6d %6d %9.3f %9.3f %9.3f" $port $cells $trunks $leaves $mixed \
      [mean_clock_arrival $port slow] [mean_clock_arrival $port fast] $slew]
  }
  lappend lines "" "partition clock pins (slow ns)"
  foreach {name corner orient} $::partitions {
    lappend lines [format "%-10s %9.3f" $name [clock_arrival $name/clk_core slow]]
  }
  foreach corner {slow fast} {
    sta::with_output_to_variable skew {report_clock_skew -scenes $corner}
    lappend lines "" "skew at $corner" $skew
  }
  return [join $lines \n]
}

# Largest load of a net on the present estimates, pins and wire, in pF
proc net_load {net} {
  sta::with_output_to_variable text {report_net -digits 4 [$net getName]}
  if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $text -> load] &&
      ![regexp {Total capacitance:\s*([0-9.]+)} $text -> load]} {
    error "no load for [$net getName]"
  }
  return $load
}

# Tree nets over the load limit on placement estimates: the loads are split
# in two by position, each half behind a buffer of the driver's own cell at
# its centre, so that every load keeps the same depth. A driver named in
# beside keeps one half itself and a copy on its own input takes the other,
# which adds no depth; the copies are appended to the list named by copies.
proc split_heavy_trunks {ports limit keep {beside {}} {copies ""}} {
  if {$copies ne ""} {
    upvar 1 $copies made
  }
  set split 0
  foreach net [clock_network $ports] {
    lassign [clock_loads $net] trunk sinks
    set driver [net_driver $net]
    if {$driver eq "" || [llength $sinks] || [llength $trunk] < 2 || [llength [$net getBTerms]]
        || [$driver getInst] in $keep} {
      continue
    }
    if {[net_load $net] <= $limit} {
      continue
    }
    set points [lmap iterm $trunk {centroid [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set half [expr {[llength $order] / 2}]
    set cell [[[$driver getInst] getMaster] getName]
    if {[$driver getInst] in $beside} {
      set kept [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $trunk $index}]
      set moved [lmap index [lrange $order $half end] {lindex $trunk $index}]
      set copy [branch_buffer $cell [centroid $moved] $moved split_[$net getName]]
      set input [[[$driver getInst] findITerm A] getNet]
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $input
      move_inst [$driver getInst] [centroid $kept]
      lappend made $copy
      incr split
      continue
    }
    foreach group [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
      set iterms [lmap index $group {lindex $trunk $index}]
      branch_buffer $cell [centroid $iterms] $iterms split_[$net getName]
    }
    incr split
  }
  return $split
}

# Registers on port paths that the tree clocks more than a lead before their
# clock's mean, from which the port budgets count
proc early_port_registers {clock lead} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] ^([join $::clock_ports |])$]
  set registers {}
  foreach path [concat \
      [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
      [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
    foreach pin [list [get_property $path endpoint] [get_property $path startpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend registers [get_full_name $cell]
      }
    }
  }
  set mean [mean_clock_arrival $clock slow]
  set early {}
  foreach name [lsort -unique $registers] {
    set pin [get_pins $name/CLK]
    if {[get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    if {$mean - [clock_arrival $pin slow] > $lead} {
      lappend early $name
    }
  }
  return $early
}

# Each early port register's clock driver waits behind a balance buffer, on
# a new trunk net of the trunk rule, until none is early
proc delay_early_port_registers {clock lead cell limit} {
  set block [ord::get_db_block]
  set delayed 0
  for {set round 0} {$round < $limit} {incr round} {
    set early [early_port_registers $clock $lead]
    if {![llength $early]} {
      return $delayed
    }
    set drivers {}
    foreach name $early {
      set driver [net_driver [[[$block findInst $name] findITerm CLK] getNet]]
      lappend drivers [[$driver getInst] getName]
    }
    foreach name [lsort -unique $drivers] {
      set inst [$block findInst $name]
      if {[is_clock_gate [$inst getMaster]]} {
        set loads {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set buffer [branch_buffer $cell [pin_location $name GCLK] $loads clk_core_port]
      } else {
        set buffer [branch_buffer $cell [pin_location $name A] [list [$inst findITerm A]] clk_core_port]
      }
      set net [[$buffer findITerm X] getNet]
      assign_ndr -ndr clock_trunk -net [$net getName]
      keep_nets_on_layers -layers [join $::trunk_layers -] [get_nets [$net getName]]
      incr delayed
    }
    estimate_parasitics -global_routing
  }
  error "port registers still early after $limit rounds: [early_port_registers $clock $lead]"
}
