# Hold slack at every endpoint of a routed level at the fast corner, once as
# the flow's repair reads it (the kit's Liberty, the flow's extraction) and
# once on the sign-off's extraction and the platform's Liberty, which the
# sign-off reads; a table by endpoint class of how much lower the second
# reading lies. The repair's hold margins by class are derived from it.
#
# FLOW_CORRELATE_SPEF names the folder of the sign-off's parasitics;
# FLOW_CORRELATE_OUT the folder for the endpoint lists and the table.
# FLOW_CORRELATE_READING (flow or signoff) makes one reading a session; the
# table is written by the session that finds both lists.

source [file join [file dirname [info script]] common.tcl]
set out     $::env(FLOW_CORRELATE_OUT)
set reading $::env(FLOW_CORRELATE_READING)
set stage   [expr {[info exists ::env(FLOW_CORRELATE_STAGE)] ? $::env(FLOW_CORRELATE_STAGE) : "final"}]
file mkdir $out
lassign $corner_libraries(fast) cells srams

if {$reading eq "flow"} {
  read_corner_liberty fast
} elseif {$reading eq "signoff"} {
  read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
  foreach sram $sram_masters {
    read_liberty $::env(PLATFORM_DIR)/lib/${sram}_$srams.lib
  }
} else {
  error "FLOW_CORRELATE_READING must be flow or signoff"
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
# The level's constraints without the layout-only margins
foreach sdc $::env(FLOW_SDC) {
  if {![string match flow/* $sdc]} {
    read_sdc $sdc
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$reading eq "flow"} {
  use_extraction_rules [routed_rules_file]
  extract_parasitics -for_timing
} else {
  set spef [glob $::env(FLOW_CORRELATE_SPEF)/${cells}*.spef]
  if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
    error "$spef does not divide names by /"
  }
  read_spef $spef
}

# Class of an endpoint: an SRAM input, a flop's scan input, a flop's other
# inputs, or an output port; paths from input ports are their own class
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return output_port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  set path [find_timing_paths -path_delay min -to $pin]
  if {$path ne "" && [get_property [get_property $path startpoint] is_port]} {
    return from_input_port
  }
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    return scan
  }
  return flop
}

set file [open $out/$reading.tsv w]
set endpoints [concat [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] \
  [all_registers -data_pins] [all_outputs]]
set written 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20 || $slack < -1e20} {
    continue
  }
  puts $file [join [list [get_full_name $pin] [endpoint_class $pin] [format %.4f $slack]] \t]
  incr written
}
close $file
if {$written == 0} {
  error "no endpoint with a hold slack"
}
puts "$reading: $written endpoints"

# The table, once both readings stand
if {[file exists $out/flow.tsv] && [file exists $out/signoff.tsv]} {
proc read_list {path} {
  set result [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name class slack
    dict set result $name [list $class $slack]
  }
  close $file
  return $result
}
set flow    [read_list $out/flow.tsv]
set signoff [read_list $out/signoff.tsv]
array set count {}
array set lower {}
array set worst_flow {}
array set worst_signoff {}
array set near {}
set missing 0
dict for {name value} $flow {
  lassign $value class flow_slack
  if {![dict exists $signoff $name]} {
    incr missing
    continue
  }
  set signoff_slack [lindex [dict get $signoff $name] 1]
  set difference [expr {$flow_slack - $signoff_slack}]
  if {![info exists count($class)]} {
    set count($class) 0
    set lower($class) -1e9
    set near($class) -1e9
    set worst_flow($class) 1e9
    set worst_signoff($class) 1e9
  }
  incr count($class)
  set lower($class) [expr {max($lower($class), $difference)}]
  # Ends near the margins decide them: those under 0.3 ns in either reading
  if {min($flow_slack, $signoff_slack) < 0.3} {
    set near($class) [expr {max($near($class), $difference)}]
  }
  set worst_flow($class) [expr {min($worst_flow($class), $flow_slack)}]
  set worst_signoff($class) [expr {min($worst_signoff($class), $signoff_slack)}]
}
if {$missing} {
  error "$missing endpoints of the flow's reading are missing from the sign-off's"
}
set lines {}
lappend lines "hold at the fast corner on $stage: the flow's reading against the sign-off's extraction and Liberty"
lappend lines [format "%-16s %7s %12s %12s %16s %16s" class ends "flow worst" "sign-off" "most lower" "lower, ends <0.3"]
foreach class {sram scan flop from_input_port output_port} {
  if {![info exists count($class)]} {
    lappend lines [format "%-16s %7d" $class 0]
    continue
  }
  lappend lines [format "%-16s %7d %12.3f %12.3f %16.3f %16s" $class $count($class) \
    $worst_flow($class) $worst_signoff($class) $lower($class) \
    [expr {$near($class) > -1e8 ? [format %.3f $near($class)] : "none"}]]
}
set text [join $lines \n]
set file [open $out/table.txt w]
puts $file $text
close $file
puts $text
}
