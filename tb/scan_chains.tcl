# Chain table of one stitched netlist for the scan shift testbench

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh tb/scan_chains.tcl NETLIST MODULE REPORT TABLE"
  exit 2
}
lassign $argv netlist_file module report_file table_file

proc fail {message} {
  puts stderr "scan_chains: $message"
  exit 1
}

proc net_name {text} {
  return [string trim $text]
}

# Statements of the module
set handle [open $netlist_file]
set text [read $handle]
close $handle
set start [string first "module $module " $text]
if {$start < 0} {
  set start [string first "module $module(" $text]
}
if {$start < 0} {
  fail "no module $module in $netlist_file"
}
set stop [string first "endmodule" $text $start]
set body [string range $text $start $stop]

# Instances and assignments. Escaped names end at white space and may hold
# brackets and dots, but never parentheses or semicolons.
set flops {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
    lappend forward([net_name $source]) [list assign [net_name $target]]
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name pins]} {
    continue
  }
  set name [string trimleft $name \\]
  set pin_nets {}
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)} $pins] {
    dict set pin_nets $pin [net_name $net]
  }
  set cells($name) $cell
  set pins_of($name) $pin_nets
  if {[string match sg13g2_slgcp* $cell]} {
    set driver([dict get $pin_nets GCLK]) [list gate $name]
  } elseif {[dict exists $pin_nets SCD]} {
    lappend flops $name
    lappend scan_load([dict get $pin_nets SCD]) $name
  } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb|inv)} $cell -> kind]} {
    set output [expr {[dict exists $pin_nets X] ? [dict get $pin_nets X] : [dict get $pin_nets Y]}]
    set driver($output) [list $kind $name]
    lappend forward([dict get $pin_nets A]) [list $kind $output]
  }
}
if {[llength $flops] == 0} {
  fail "no scan flops in $module"
}

# Flops behind a clock gate, through clock buffers and inverters
proc is_gated {flop} {
  set net [dict get $::pins_of($flop) CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists ::driver($net)]} {
      return 0
    }
    lassign $::driver($net) kind name
    if {$kind eq "gate"} {
      return 1
    }
    set net [dict get $::pins_of($name) A]
  }
  return 0
}

# Scan loads and the scan_out port reached from a net through buffers,
# inverters and assignments. A load behind an odd number of inverters would
# take the pattern inverted, so it is returned with a mark.
proc reached {net port} {
  set found {}
  set items [list [list $net 0]]
  for {set depth 0} {[llength $items] && $depth < 64} {incr depth} {
    set next {}
    foreach item $items {
      lassign $item net odd
      set mark [expr {$odd ? "inverted:" : ""}]
      if {$net eq $port} {
        lappend found ${mark}port
      }
      if {[info exists ::scan_load($net)]} {
        foreach load $::scan_load($net) {
          lappend found $mark$load
        }
      }
      if {[info exists ::forward($net)]} {
        foreach edge $::forward($net) {
          lassign $edge kind target
          lappend next [list $target [expr {$kind eq "inv" ? !$odd : $odd}]]
        }
      }
    }
    set items $next
  }
  return $found
}

# Chains in the flow's report
set handle [open $report_file]
set report_lines [split [string trim [read $handle]] \n]
close $handle
set chains {}
foreach line $report_lines {
  if {![regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s} $line -> index clock length]} {
    fail "unparsed line in $report_file: $line"
  }
  lappend chains [list $index $clock $length]
}
if {[llength $chains] == 0} {
  fail "no chains in $report_file"
}

# Trace each chain from its scan_in port
set table [open $table_file w]
puts $table "# Written by tb/scan_chains.tcl from $netlist_file and $report_file"
foreach chain $chains {
  lassign $chain index clock length
  set port "scan_out\[$index\]"
  set net "scan_in\[$index\]"
  set traced 0
  set gated 0
  set resets 0
  set seen [dict create]
  while 1 {
    set loads [reached $net $port]
    if {$loads eq "port"} {
      break
    }
    if {[llength $loads] != 1} {
      puts stderr "scan_chains: chain $index: [llength $loads] scan loads after $traced flops ($loads)"
      set traced -1
      break
    }
    set flop [lindex $loads 0]
    if {[string match inverted:* $flop]} {
      puts stderr "scan_chains: chain $index: inverted after $traced flops"
      set traced -1
      break
    }
    if {[dict exists $seen $flop]} {
      puts stderr "scan_chains: chain $index: loop at $flop"
      set traced -1
      break
    }
    dict set seen $flop 1
    incr traced
    incr gated [is_gated $flop]
    if {[string match *reset*stages* $flop]} {
      incr resets
    }
    set net [dict get $pins_of($flop) Q]
  }
  puts $table [format "chain %d clock %s flops %d netlist %d gated %d resets %d" \
    $index $clock $length $traced $gated $resets]
}
close $table
