# Spread of the spare groups: every register within reach of a spare flop on its clock

set check_name spares
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] spares_common.tcl]

# Specification, section Spare cells: Manhattan distance between cell centres
set spare_reach 150.0

set clocks [check_env CHECK_SPARE_CLOCKS]
check_guard inputs {
  if {[llength $clocks] == 0} {
    error "CHECK_SPARE_CLOCKS names no clock"
  }
  read_db [check_file [check_env CHECK_DB]]
  apply_check_edit
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers and spare flops by clock; the partitions at the top are macros
# and hold none of the level's own registers
set faults {}
check_guard registers {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
      continue
    }
    set name  [$inst getName]
    set clock [clock_root [$inst findITerm CLK]]
    if {[regexp {^spare_([0-9]{2})_} $name -> group]} {
      if {$clock ni $clocks} {
        lappend faults "spare flop $name on clock $clock, not a spare clock"
        continue
      }
      lappend spares($clock) [list $name $group {*}[centre $inst $dbu]]
    } elseif {$clock in $clocks} {
      lappend registers($clock) [list $name {*}[centre $inst $dbu]]
    }
  }
}

set beyond 0
set total 0
foreach clock $clocks {
  if {![info exists registers($clock)]} {
    lappend faults "no registers on $clock"
    continue
  }
  incr total [llength $registers($clock)]
  if {![info exists spares($clock)]} {
    puts [format "%-10s registers %5d groups %3d" $clock [llength $registers($clock)] 0]
    lappend faults "no spare flops on $clock"
    continue
  }
  set groups [lsort -unique [lmap spare $spares($clock) {lindex $spare 1}]]
  set worst {-1 - -}
  set far {}
  foreach register $registers($clock) {
    lassign $register name x y
    set nearest ""
    foreach spare $spares($clock) {
      lassign $spare spare_name - sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $spare_name]
      }
    }
    lassign $nearest distance spare_name
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $name $spare_name]
    }
    if {$distance > $spare_reach} {
      lappend far [list $distance $name $spare_name]
    }
  }
  incr beyond [llength $far]
  lassign $worst distance name spare_name
  puts [format "%-10s registers %5d groups %3d spare flops %3d worst %7.2f um %s from %s" $clock \
    [llength $registers($clock)] [llength $groups] [llength $spares($clock)] $distance $name $spare_name]
  foreach item [lsort -real -decreasing -index 0 [lsort -index 1 $far]] {
    lassign $item distance name spare_name
    puts [format "FAIL spread %s %s %.2f um from %s" $clock $name $distance $spare_name]
  }
}

foreach fault $faults {
  puts "FAIL spares: $fault"
}
set summary "$total registers on [join $clocks {, }], $beyond beyond [format %.0f $spare_reach] um of a spare flop"
if {[llength $faults]} {
  append summary ", [llength $faults] other faults"
}
check_verdict [expr {[llength $faults] == 0 && $beyond == 0}] $summary
