# Flat timing of the top with its four partitions, at one corner and mode
# Usage: CHECK_TOP_NETLIST=FILE CHECK_TRACK_NETLIST=FILE CHECK_TOP_SPEF=FILE CHECK_TRACK_SPEF=FILE
#        CHECK_SDC=FILE CHECK_MODE=func|shift|flow CHECK_CORNER=slow|fast [CHECK_PARASITICS=extracted|estimated]
#        $(PNR) -exit scripts/check_flat_timing.tcl

set check_name flat_timing
source [file join [file dirname [info script]] check_common.tcl]

set mode       [check_env CHECK_MODE]
set corner     [check_env CHECK_CORNER]
set parasitics [check_env CHECK_PARASITICS extracted]
set clocks     [check_env CHECK_CLOCKS propagated]
set partition  [check_env CHECK_PARTITION ste_track]

# Both netlists are read as Verilog, so the partitions are timed flat and not
# by their Liberty views
check_guard inputs {
  read_kit_liberty $corner
  read_verilog [check_file [check_env CHECK_TRACK_NETLIST]]
  read_verilog [check_file [check_env CHECK_TOP_NETLIST]]
  link_design ste_top
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {[llength $instances] != 4} {
    error "expected four instances of $partition, found [llength $instances]"
  }
  read_spef [check_file [check_env CHECK_TOP_SPEF]]
  foreach instance $instances {
    read_spef -path $instance [check_file [check_env CHECK_TRACK_SPEF]]
  }
  # Port budgets count from the registers' mean clock arrival once the tree
  # is built; a placed database has no tree yet and is timed with ideal clocks
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  # Mode flow reads the constraints as the layout flow does, without SIGNOFF_MODE
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set_sdc_mode $mode
  }
  read_check_sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  apply_check_edit
}
puts "flat timing, mode $mode, corner $corner, $parasitics parasitics, $clocks clocks, partitions [join $instances {, }]"
sta::with_output_to_variable annotation {
  report_parasitic_annotation
}
puts [string trim $annotation]
puts "cells [llength [get_cells -hierarchical *]], registers [llength [all_registers]]"

proc inside {pin} {
  if {[regexp {^(u_track[0-9]+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

# Worst and total slack per path group, every endpoint once
set negative 0
foreach {side delay} {setup max hold min} {
  array unset worst
  array unset total
  array unset failing
  array unset worst_end
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    check_fail "no $side paths found"
  }
  foreach path_end $ends {
    set group [$path_end path_group_name]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![info exists worst($group)]} {
      set worst($group) $slack
      set total($group) 0.0
      set failing($group) 0
    }
    if {$slack <= $worst($group)} {
      set worst($group) $slack
      set worst_end($group) $path_end
    }
    if {$slack < 0} {
      set total($group) [expr {$total($group) + $slack}]
      incr failing($group)
      incr negative
    }
  }
  puts ""
  puts [format "%-6s %-12s %9s %11s %8s %8s" $side group wns_ns tns_ns failing ends]
  foreach group [lsort [array names worst]] {
    set count 0
    foreach path_end $ends {
      if {[$path_end path_group_name] eq $group} {
        incr count
      }
    }
    puts [format "%-6s %-12s %9.3f %11.3f %8d %8d" $side $group $worst($group) $total($group) $failing($group) $count]
  }

  # Launch and capture clock of every endpoint's worst path
  array unset pairs
  foreach path_end $ends {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    set pair "[expr {$launch eq {} ? {none} : [get_name $launch]}] [expr {$capture eq {} ? {none} : [get_name $capture]}]"
    incr pairs($pair)
  }
  foreach pair [lsort [array names pairs]] {
    puts [format "pair   %-6s %-10s %-10s %8d" $side {*}$pair $pairs($pair)]
  }
  foreach group [lsort [array names worst_end]] {
    set path_end $worst_end($group)
    puts [format "worst %s %s: %s to %s" $side $group [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }

  # Worst paths across a partition boundary, in either direction
  set boundary [get_pins -quiet [lmap instance $instances {string cat $instance /*}]]
  set crossing [find_timing_paths -path_delay $delay -through $boundary -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
  puts "worst $side paths across a partition boundary"
  foreach path_end $crossing {
    set start_pin [[[$path_end path] start_path] pin]
    puts [format "  %8.3f  %-10s %s (%s) to %s (%s)" [expr {[$path_end slack] * 1e9}] [$path_end path_group_name] \
      [get_full_name $start_pin] [inside $start_pin] [get_full_name [$path_end pin]] [inside [$path_end pin]]]
  }
}

# Insertion delay and skew per clock over the registers of every level
set label "mode $mode, corner $corner, $parasitics parasitics"
if {$clocks ne "propagated"} {
  puts "\nclock skew and insertion delay: not measured with $clocks clocks"
  puts "FAIL $check_name: $negative endpoints with negative slack, and no clock tree ($label, $clocks clocks)"
  exit 1
}
puts ""
puts [format "%-10s %-10s %7s %10s %10s %10s %9s" clock level registers min_ns mean_ns max_ns skew_ns]
array unset arrival
foreach pin [all_registers -clock_pins] {
  set level [inside $pin]
  if {$level ne "top"} {
    set level partitions
  }
  set time [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    lappend arrival([get_name $clock],$level) $time
    lappend arrival([get_name $clock],all) $time
  }
}
set ideal {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![get_property [get_clocks $clock] propagated]} {
    lappend ideal $clock
  }
  foreach level {top partitions all} {
    if {![info exists arrival($clock,$level)]} {
      continue
    }
    set times $arrival($clock,$level)
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-10s %-10s %7d %10.3f %10.3f %10.3f %9.3f" $clock $level [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

if {[llength $ideal]} {
  check_fail "clocks not propagated: $ideal"
}
check_verdict [expr {$negative == 0}] "$negative endpoints with negative slack ($label)"
