# Slew at every pin of the clock trees of a routed level, at one corner and mode
# Usage: CHECK_DEF=FILE CHECK_SDC=FILE CHECK_MODE=func|shift CHECK_CORNER=slow|typ|fast CHECK_SPEF=FILE
#        [CHECK_LEFS="FILE ..."] [CHECK_PARTITION_VIEWS=PREFIX] openroad -exit scripts/check_clock_slew.tcl

set check_name clock_slew
source [file join [file dirname [info script]] check_common.tcl]

set slew_limit 0.500
set mode   [check_env CHECK_MODE]
set corner [check_env CHECK_CORNER]

check_guard inputs {
  read_kit_lefs
  read_kit_liberty $corner
  read_def [check_file [check_env CHECK_DEF]]
  read_spef [check_file [check_env CHECK_SPEF]]
  set ::clock_tree_built 1
  set_sdc_mode $mode
  read_check_sdc
  set_propagated_clock [all_clocks]
  apply_check_edit
}

proc is_buffer_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {$cell eq ""} {
    return 0
  }
  set lib_cell [sta::find_liberty_cell [get_property $cell ref_name]]
  return [expr {$lib_cell ne "" && ([sta::LibertyCell_is_buffer $lib_cell] || [sta::LibertyCell_is_inverter $lib_cell])}]
}

# Every pin of every clock net: drivers, buffers, gates, muxes and clock pins
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  check_fail "no clock nets found from the constraints"
}
array set worst {}
array set worst_pin {}
array set pins {}
array set buffers {}
set over {}
set checked 0
foreach net $clock_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    incr checked
    set slew [get_property $pin slew_max]
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $names] == 0} {
      set names unclocked
    }
    foreach clock $names {
      incr pins($clock)
      if {[is_buffer_pin $pin]} {
        incr buffers($clock)
      }
      if {![info exists worst($clock)] || $slew > $worst($clock)} {
        set worst($clock) $slew
        set worst_pin($clock) [get_full_name $pin]
      }
    }
    if {$slew > $slew_limit} {
      lappend over [list [get_full_name $pin] $slew $names]
    }
  }
}

# Worst per clock, and every pin over the limit
puts "clock slew, mode $mode, corner $corner, limit $slew_limit ns"
puts [format "%-12s %7s %8s %9s  %s" clock pins buf_pins worst_ns pin]
set missing_tree {}
foreach clock [lsort [array names worst]] {
  set count [expr {[info exists buffers($clock)] ? $buffers($clock) : 0}]
  puts [format "%-12s %7d %8d %9.3f  %s" $clock $pins($clock) $count $worst($clock) $worst_pin($clock)]
  if {$count == 0 && $clock ne "unclocked"} {
    lappend missing_tree $clock
  }
}
foreach item [lsort -real -decreasing -index 1 $over] {
  lassign $item pin slew names
  puts [format "over limit %-60s %7.3f ns  %s" $pin $slew $names]
}

if {[llength $missing_tree]} {
  check_fail "no clock tree on [join $missing_tree {, }] (mode $mode, corner $corner)"
}
check_verdict [expr {[llength $over] == 0}] \
  "$checked clock pins, [llength $over] over $slew_limit ns (mode $mode, corner $corner)"
