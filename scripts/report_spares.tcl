# Spare groups of a routed level: every cell and pin, used or unused

set check_name spare_report
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] spares_common.tcl]

set level    [check_env CHECK_LEVEL_NAME]
set database [check_env CHECK_DB]
set out      [check_env CHECK_SPARE_REPORT]
check_guard inputs {
  if {$level eq "" || $out eq ""} {
    error "CHECK_LEVEL_NAME and CHECK_SPARE_REPORT must be set"
  }
  read_db [check_file $database]
  apply_check_edit
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
check_guard groups {
  set groups [spare_groups $block]
}
if {[dict size $groups] == 0} {
  check_fail "no spare groups in $database"
}
check_guard chains {
  set positions [scan_positions $block]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Pins and ports on the net itself, none further
proc direct_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      lappend loads $other
    }
  }
  foreach port [$net getBTerms] {
    lappend loads $port
  }
  return $loads
}

# Port or pin that drives a wired input
proc net_origin {net} {
  set port [input_port $net]
  if {$port ne ""} {
    return "port [$port getName]"
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return "undriven"
  }
  return "driven by [pin_name $driver]"
}

# An input on one of its group's tie nets, or what it was wired to instead
proc tie_input {iterm tie_nets} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {1 unconnected}
  }
  if {[$net getName] ni $tie_nets} {
    return [list 1 [net_origin $net]]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {0 "tie net undriven"}
  }
  return [list 0 "tie [[$driver getInst] getName]"]
}

# Scan output of a spare flop: the next scan data pin or scan_out port only
proc flop_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {0 open}
  }
  set chain {}
  set other 0
  foreach load [net_loads $net] {
    lassign $load kind object
    if {$kind eq "scan"} {
      lappend chain [pin_name $object]
    } elseif {$kind eq "port" && [string match scan_out* $object]} {
      lappend chain $object
    } else {
      incr other
    }
  }
  if {$other} {
    return [list 1 "loads [expr {$other + [llength $chain]}], $other off the scan chain"]
  }
  if {[llength $chain] == 0} {
    return {0 open}
  }
  return [list 0 "scan next [join [lsort $chain] ,]"]
}

proc pin_line {direction iterm text used} {
  set net [$iterm getNet]
  set line [format "  %-3s %-7s %-34s %s" $direction [[$iterm getMTerm] getName] \
    [expr {$net eq "NULL" ? "-" : [$net getName]}] $text]
  if {$used} {
    append line " \[used\]"
  }
  return $line
}

# One cell line and its pin lines, and whether a fix has used the cell
proc describe_cell {inst group} {
  global positions scan_enable_port
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set role   [spare_role $master]
  set tie_nets [list spare_${group}_lo spare_${group}_hi]
  set lines {}
  set used 0
  set iterms {}
  foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
    lappend iterms [list [[$iterm getMTerm] getName] $iterm]
  }
  foreach item [lsort -index 0 $iterms] {
    lassign $item pin iterm
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    set pin_used 0
    if {$role eq "flop" && $pin eq "CLK"} {
      set text "clock [clock_root $iterm]"
    } elseif {$role eq "flop" && $pin eq "SCE"} {
      set source [net_source [$iterm getNet]]
      set text [expr {$source eq [list port $scan_enable_port] ? "scan enable $scan_enable_port" : "scan enable from [join $source]"}]
    } elseif {$role eq "flop" && $pin eq "SCD"} {
      if {[dict exists $positions $name]} {
        set text [format "chain %d position %d of %d" {*}[dict get $positions $name]]
      } else {
        set text "off the scan chains, from [join [net_source [$iterm getNet]]]"
      }
    } elseif {$direction eq "in"} {
      lassign [tie_input $iterm $tie_nets] pin_used text
    } elseif {$role eq "flop" && $pin eq "Q"} {
      lassign [flop_output $iterm] pin_used text
    } elseif {$role eq "tie"} {
      set net [$iterm getNet]
      set text "loads [llength [direct_loads $iterm]]"
      set outside 0
      if {$net ne "NULL"} {
        set outside [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other ne $iterm && ![string match spare_${group}_* [[$other getInst] getName]]} {
            incr outside
          }
        }
      }
      if {$net eq "NULL" || [$net getName] ni $tie_nets} {
        set pin_used 1
        append text ", off the group's tie nets"
      } elseif {$outside} {
        set pin_used 1
        append text ", $outside outside the group"
      }
    } else {
      set loads [direct_loads $iterm]
      if {[llength $loads] == 0} {
        set text open
      } else {
        set pin_used 1
        set text "loads [llength $loads]"
      }
    }
    lappend lines [pin_line $direction $iterm $text $pin_used]
    set used [expr {$used || $pin_used}]
  }
  lassign [$inst getLocation] x y
  set head [format "cell %-20s %-16s %-4s at %10s %10s %-4s %s" $name $master $role [um $x] [um $y] \
    [$inst getOrient] [expr {$used ? "used" : "unused"}]]
  return [list $used [concat [list $head] $lines]]
}

# Groups in number order, their cells by name
set group_lines {}
set cell_lines {}
set cell_count 0
set used_count 0
set area 0.0
foreach group [lsort [dict keys $groups]] {
  set insts {}
  foreach item [lsort -index 0 [lmap inst [dict get $groups $group] {list [$inst getName] $inst}]] {
    lappend insts [lindex $item 1]
  }
  set clocks {}
  set group_used 0
  set box {}
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[spare_role [$master getName]] eq "flop"} {
      lappend clocks [clock_root [$inst findITerm CLK]]
    }
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                    [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
    check_guard "cell [$inst getName]" {
      lassign [describe_cell $inst $group] used lines
    }
    lappend cell_lines {*}$lines
    incr cell_count
    incr used_count $used
    incr group_used $used
  }
  set clocks [lsort -unique $clocks]
  lassign $box x0 y0 x1 y1
  lappend group_lines [format "group %s clock %-16s box %10s %10s %10s %10s cells %2d used %d" $group \
    [expr {[llength $clocks] ? [join $clocks ,] : "none"}] [um $x0] [um $y0] [um $x1] [um $y1] [llength $insts] $group_used]
}

# Written whole or not at all, so that a failed run leaves no report for
# the exceptions to be generated from
set partial $out.partial
check_guard write {
  file mkdir [file dirname $out]
  set handle [open $partial w]
  puts $handle "level $level"
  puts $handle "database $database"
  puts $handle "groups [dict size $groups]"
  puts $handle "cells $cell_count"
  puts $handle "used $used_count"
  puts $handle [format "area %.2f um2" $area]
  puts $handle ""
  puts $handle [join $group_lines \n]
  puts $handle ""
  puts $handle [join $cell_lines \n]
  close $handle
  file rename -force $partial $out
}
check_verdict 1 [format "%d groups, %d cells of %.2f um2, %d used (%s)" [dict size $groups] $cell_count $area $used_count $out]
