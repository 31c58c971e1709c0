# Clock tree, leaf buffers, trunk routing rule and timing repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_trunks.tcl
load_stage_corners 6_detail_place $repair_corners
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
estimate_parasitics -placement

# Tree
clock_tree_synthesis -buf_list $clock_tree_buffers -sink_clustering_buffer $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# Leaf buffers. The builder hangs clock gates and some registers on nets that
# also drive buffers; each such group gets a buffer of its own, so that every
# trunk net drives only buffers, inverters and partition clock pins.
set leaf_buffers 0
foreach net [clock_network $clock_ports] {
  lassign [clock_loads $net] trunk sinks
  if {[llength $trunk] && [llength $sinks]} {
    set pins [lmap iterm $sinks {get_pins [iterm_name $iterm]}]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins \
      -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_$leaf_buffers
    incr leaf_buffers
  }
}
detailed_placement

# Branches behind different clock gates balanced against each other, where
# the level asks for it
set balance_line "clock branches not balanced"
if {[info exists clock_balance_cell]} {
  estimate_parasitics -placement
  lassign [balance_clock_branches $clock_ports $clock_balance_cell $clock_balance_corner $clock_balance_threshold $clock_balance_rounds] \
    balanced spread_before spread_after left
  set balance_line [format "clock branches balanced at %s: %d buffers, spread of branch means %.3f -> %.3f ns, %d branches still early" \
    $clock_balance_corner $balanced $spread_before $spread_after $left]
  puts $balance_line
  detailed_placement
}

# Trunks at twice the width and spacing of their layers
set trunk_span [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] :]
create_ndr -name clock_trunk -width [list $trunk_span *2] -spacing [list $trunk_span *2]
set trunks [trunk_nets $clock_ports]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_nets_on_layers -layers [join $trunk_layers -] [lmap net $trunks {get_nets [$net getName]}]

# Spare flops and the drivers of nets under case analysis are held from here on
if {[info exists spare_group_cells]} {
  set_dont_touch [get_cells spare_*_sdfrbp_*]
}
if {[info exists held_case_ports]} {
  puts "drivers held on case nets: [hold_case_drivers $held_case_ports]"
}

# Timing with the tree: port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_missed_only] && $hold_missed_only} {
  repair_hold_at_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# Repair must leave the trunk rule intact
set mixed {}
foreach net [clock_network $clock_ports] {
  lassign [clock_loads $net] trunk sinks
  if {[llength $trunk] && [llength $sinks]} {
    lappend mixed [$net getName]
  }
}
if {[llength $mixed]} {
  error "trunk nets with sinks after repair: $mixed"
}

estimate_parasitics -placement
set lines [slack_lines $repair_corners]
lappend lines "" "leaf buffers added $leaf_buffers, trunk nets [llength $trunks]" $balance_line
sta::with_output_to_variable skew {
  report_clock_skew -digits 3
}
lappend lines $skew
sta::with_output_to_variable rules {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend lines $rules
stage_report cts [join $lines \n]

keep_drops_off_macros $trunk_drop_layer $trunk_drop_strip

save_stage 7_clock_tree
