# A level's Liberty view (VIEWS_SIDE=model) or its flat netlists (flat) at one corner, every port

set check_name arcs
source [file join [file dirname [info script]] .. .. scripts check_common.tcl]
source [file join [file dirname [info script]] common.tcl]
set side   [views_env VIEWS_SIDE]
set corner [views_env VIEWS_CORNER]
set out    [views_env VIEWS_OUT]
set level  [check_env VIEWS_LEVEL ste_top]
set cell   [check_env VIEWS_CELL $level]
set partition [check_env VIEWS_PARTITION ste_track]

# Interfaces by port name, with the clock each is timed on. Scan ports take
# their chain's clock from the scan report. The clocks and test_mode, which
# the views hold low, have no arcs to compare.
array set level_interfaces {
  ste_top {
    {rf_in_* rst_core_n}       clk_core  {RF input}
    {axi_*}                    clk_axi   {AXI4-Lite}
    {res_*}                    clk_core  {results}
    {rfbus_in* rst_rfbus_n}    clk_rfbus {pass-through in}
    {rfbus_out*}               clk_rfbus {pass-through out}
    {scan_en}                  clk_core  {test}
    {scan_in* scan_out*}       chain     {scan}
    {clk_core clk_axi clk_rfbus test_mode} none {}
  }
  ste_track {
    {rf_wr_*}                  clk_core  {tile writes}
    {llr_*}                    clk_core  {likelihoods}
    {cfg_*}                    clk_core  {configuration}
    {rst_core_n}               clk_core  {reset}
    {scan_en}                  clk_core  {test}
    {scan_in* scan_out*}       chain     {scan}
    {clk_core test_mode}       none      {}
  }
}
if {$level eq "ste_top"} {
  array set clock_period {clk_core 8.333 clk_axi 16.666 clk_rfbus 12.5}
} else {
  array set clock_period {clk_core 8.333}
}

# Port bits of the routed netlist's module declaration, in order
proc netlist_ports {netlist} {
  set handle [open $netlist r]
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[([0-9]+):([0-9]+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
        -> direction range high low name]} {
      if {$range eq ""} {
        lappend ports [list $name $name $direction $range]
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports [list $name "$name\[$bit\]" $direction $range]
        }
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $handle
  if {[llength $ports] == 0} {
    error "no port declarations in $netlist"
  }
  return $ports
}

# The view is linked under a wrapper with the level's ports
proc write_wrapper {ports path} {
  set declarations {}
  set names {}
  foreach port $ports {
    lassign $port name bit direction range
    if {$name ni $names} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
  }
  set handle [open $path w]
  puts $handle "module ste_chip ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $::cell u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
}

proc chain_clocks {report} {
  set handle [open $report r]
  set clocks {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*[0-9]+\s+(scan_in\[[0-9]+\])\s+(scan_out\[[0-9]+\])\s+(\S+)\s+[0-9]+} $line -> in out clock]} {
      dict set clocks $in $clock
      dict set clocks $out $clock
    }
  }
  close $handle
  if {[dict size $clocks] == 0} {
    error "no chains in $report"
  }
  return $clocks
}

check_guard inputs {
  set netlist [check_file [views_env [expr {$side eq "model" ? "VIEWS_TOP_NETLIST" : "VIEWS_${level}_NETLIST"}]]]
  set netlist_ports [netlist_ports $netlist]
  set chains [chain_clocks [check_file [views_env VIEWS_SCAN]]]
  read_kit_liberty $corner
  if {$side eq "model"} {
    read_liberty [check_file [views_env VIEWS_LIB]]
    set wrapper [file rootname $out].v
    write_wrapper $netlist_ports $wrapper
    read_verilog $wrapper
    link_design ste_chip
  } elseif {$level eq "ste_top"} {
    read_verilog [check_file [views_env VIEWS_ste_track_NETLIST]]
    read_verilog $netlist
    link_design ste_top
    read_spef [check_file [views_env VIEWS_TOP_SPEF]]
    foreach instance {u_track0 u_track1 u_track2 u_track3} {
      read_spef -path $instance [check_file [views_env VIEWS_TRACK_SPEF]]
    }
  } else {
    read_verilog $netlist
    link_design $partition
    read_spef [check_file [views_env VIEWS_TRACK_SPEF]]
  }
}

# Every port bit with its interface and clock
set ports {}
foreach port $netlist_ports {
  lassign $port name bit direction
  set found 0
  foreach {patterns clock interface} $level_interfaces($level) {
    set hit 0
    foreach pattern $patterns {
      set hit [expr {$hit || [string match $pattern $name]}]
    }
    if {!$hit} {
      continue
    }
    set found 1
    if {$clock eq "chain"} {
      if {![dict exists $chains $bit]} {
        check_fail "$bit is on no chain of the scan report"
      }
      set clock [dict get $chains $bit]
    }
    if {$clock ne "none"} {
      lappend ports $bit $direction $clock $interface
    }
    break
  }
  if {!$found} {
    check_fail "$bit belongs to no interface of $level"
  }
}

# The same clocks, port delays and long-life derates on both sides, with no
# uncertainty. The model side treats the view's cell as the chip treats any
# cell, with no derate of its own.
create_clock -name clk_core -period $clock_period(clk_core) [get_ports clk_core]
if {$level eq "ste_top"} {
  create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
  create_clock -name clk_rfbus -period $clock_period(clk_rfbus) [get_ports clk_rfbus]
}
set_propagated_clock [all_clocks]
source $check_root/build/constraints/longlife.sdc
set_clock_uncertainty 0 [all_clocks]
set_case_analysis 0 [get_ports test_mode]
foreach {port direction clock interface} $ports {
  if {$direction eq "input"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_load 0.020 [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Setup and hold times at an input, clock-to-output at an output, all from
# the clock port's edge, as the worst path of each kind
proc worst_slack {port direction clock delay} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return none
  }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}

# A port with no path on either side (an unused input bit) has no figure
proc figure {value from} {
  if {$value eq "none"} {
    return none
  }
  return [expr {$from eq "hold" ? -$value : $from - $value}]
}

set rows {}
check_guard timing {
  foreach {port direction clock interface} $ports {
    set setup [worst_slack $port $direction $clock max]
    set hold  [worst_slack $port $direction $clock min]
    if {$direction eq "input"} {
      lappend rows [list $port $interface $clock setup [figure $setup $clock_period($clock)]]
      lappend rows [list $port $interface $clock hold [figure $hold hold]]
    } else {
      lappend rows [list $port $interface $clock clock_to_out_max [figure $setup $clock_period($clock)]]
      lappend rows [list $port $interface $clock clock_to_out_min $hold]
    }
  }
}

set handle [open $out w]
foreach row $rows {
  lassign $row port interface clock kind value
  if {$value ne "none"} {
    set value [format %.4f $value]
  }
  puts $handle [format "%-14s %-10s %-17s %8s  %s" $port $clock $kind $value $interface]
}
close $handle
if {$side eq "model"} {
  check_verdict 1 "[llength $rows] figures of the view at $corner ($out)"
}

# The flat side compares its figures with the model's of the same corner. The
# margin is the view's figure less flat timing's where a larger figure is
# worse (setup and hold times, latest output), and the reverse for the
# earliest output, so a negative margin is an optimistic arc.
set model [check_file [views_env VIEWS_MODEL]]
set handle [open $model r]
array set modelled {}
foreach line [split [string trim [read $handle]] \n] {
  lassign $line port clock kind value
  set modelled($port,$kind) $value
}
close $handle

set port_table [open [views_env VIEWS_PORT_TABLE] w]
puts $port_table [format "%-6s %-14s %-17s %-10s %-17s %9s %9s %9s" corner port interface clock figure view_ns flat_ns margin_ns]
array set worst {}
set optimistic 0
set missing 0
set unused 0
foreach row $rows {
  lassign $row port interface clock kind value
  if {![info exists modelled($port,$kind)]} {
    check_fail "$model has no $kind for $port"
  }
  set view $modelled($port,$kind)
  if {$view eq "none" || $value eq "none"} {
    if {$view ne $value} {
      incr missing
      puts "fault $port $kind: view $view, flat $value"
    } else {
      incr unused
    }
    puts $port_table [format "%-6s %-14s %-17s %-10s %-17s %9s %9s %9s" $corner $port [string map {" " _} $interface] \
      $clock $kind $view $value none]
    continue
  }
  set margin [expr {$kind eq "clock_to_out_min" ? $value - $view : $view - $value}]
  if {$margin < 0} {
    incr optimistic
  }
  puts $port_table [format "%-6s %-14s %-17s %-10s %-17s %9.4f %9.4f %+9.4f" $corner $port [string map {" " _} $interface] \
    $clock $kind $view $value $margin]
  set key [list $interface $clock $kind]
  if {![info exists worst($key)] || $margin < [lindex $worst($key) 1]} {
    set worst($key) [list $port $margin]
  }
  set largest($key) [expr {[info exists largest($key)] ? max($largest($key), $margin) : $margin}]
  incr count($key)
}
close $port_table

# Least and largest margin of each interface and figure
set table [open [views_env VIEWS_TABLE] w]
puts $table [format "%-6s %-17s %-10s %-17s %5s %-14s %10s %10s" corner interface clock figure ports worst_port min_margin max_margin]
foreach key [lsort [array names worst]] {
  lassign $key interface clock kind
  lassign $worst($key) port margin
  puts $table [format "%-6s %-17s %-10s %-17s %5d %-14s %+10.4f %+10.4f" $corner [string map {" " _} $interface] \
    $clock $kind $count($key) $port $margin $largest($key)]
}
close $table
check_verdict [expr {$optimistic == 0 && $missing == 0}] \
  "[llength $rows] figures at $corner: $optimistic optimistic, $missing on one side only, $unused with no path on either ([views_env VIEWS_TABLE])"
