# Top clock trees: hand-placed trunks, the tree builder below them, balance and repair

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_trunks.tcl
source $flow_dir/top/clock_trunks.tcl
load_stage_corners 6_detail_place $repair_corners
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Column edges and the banks' extent, from what the floorplan placed
set column_west 0.0
set column_east $die_width
set bank_top    0.0
set bank_bottom $die_height
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $partition} {
    if {[$box xMax] < [$die xMax] / 2} {
      set column_west [expr {max($column_west, [$box xMax] / double($dbu) + $column_gap)}]
    } else {
      set column_east [expr {min($column_east, [$box xMin] / double($dbu) - $column_gap)}]
    }
  } else {
    set bank_top    [expr {max($bank_top, [$box yMax] / double($dbu))}]
    set bank_bottom [expr {min($bank_bottom, [$box yMin] / double($dbu))}]
  }
}
set centre_x [expr {($column_west + $column_east) / 2}]
set centre_y [port_y clk_rfbus]

# clk_core trunk: a root under the north port, a centre buffer at the die
# centre, and a hub on each column edge for that side's two partitions
set root   [trunk_buffer [$block findNet clk_core] $trunk_cell [list [port_x clk_core] [expr {$die_height - $trunk_port_offset}]] clk_core_root]
set centre [trunk_buffer [output_net $root] $trunk_cell [list $centre_x $centre_y] clk_core_centre]
set centre_net [output_net $centre]

array set hub {}
foreach {side hub_x} [list west [expr {$column_west + $trunk_edge_offset}] east [expr {$column_east - $trunk_edge_offset}]] {
  set pins [partition_pins $side]
  set hub($side) [branch_buffer $trunk_cell [list $hub_x $centre_y] $pins clk_core_hub_$side]
  foreach pin $pins {
    set name [[$pin getInst] getName]
    lassign [pin_location $name clk_core] pin_x pin_y
    set x [expr {$side eq "west" ? $pin_x + $column_gap + $trunk_edge_offset : $pin_x - $column_gap - $trunk_edge_offset}]
    branch_buffer $trunk_cell [list $x $pin_y] [list $pin] clk_core_$name
  }
}

# Column bands: north of the banks, the inner and outer halves of each
# stack's west and east sides, and south of the banks. One buffer for a whole
# stack drove 346 fF, and one for each side of a stack up to 336 fF.
set band_buffers {}
set north_middle [expr {($centre_y + $bank_top) / 2}]
set south_middle [expr {($bank_bottom + $centre_y) / 2}]
foreach {band low high west east} [list \
  north                  $bank_top     $die_height   0.0       $die_width \
  north_stack_west_outer $north_middle $bank_top     0.0       $centre_x \
  north_stack_west_inner $centre_y     $north_middle 0.0       $centre_x \
  north_stack_east_outer $north_middle $bank_top     $centre_x $die_width \
  north_stack_east_inner $centre_y     $north_middle $centre_x $die_width \
  south_stack_west_inner $south_middle $centre_y     0.0       $centre_x \
  south_stack_west_outer $bank_bottom  $south_middle 0.0       $centre_x \
  south_stack_east_inner $south_middle $centre_y     $centre_x $die_width \
  south_stack_east_outer $bank_bottom  $south_middle $centre_x $die_width \
  south                  0.0           $bank_bottom  0.0       $die_width] {
  set sinks [sinks_within $centre_net $low $high $west $east]
  if {[llength $sinks] == 0} {
    continue
  }
  lappend band_buffers [branch_buffer $trunk_cell [centroid $sinks] $sinks clk_core_$band]
}
if {[llength [sinks_of $centre_net]] > 0} {
  error "clk_core sinks outside every band"
}

# clk_rfbus trunk: east along the channel between the partition rows, a hub
# at the column's west edge, and a branch to each bus stage
set bus_root [trunk_buffer [$block findNet clk_rfbus] $trunk_cell [list $trunk_port_offset $centre_y] clk_rfbus_root]
set bus_hub  [trunk_buffer [output_net $bus_root] $trunk_cell [list [expr {$column_west + $trunk_edge_offset}] $centre_y] clk_rfbus_hub]
set bus_net  [output_net $bus_hub]
set bus_branches {}
foreach {stage pattern x} [list west $bus_stage_west [expr {$column_west + $trunk_edge_offset}] \
  east $bus_stage_east [expr {$column_east - $trunk_edge_offset}]] {
  set sinks [sinks_matching $bus_net $pattern]
  lappend bus_branches [branch_buffer $trunk_cell [list $x $centre_y] $sinks clk_rfbus_$stage]
}
set rest [sinks_of $bus_net]
if {[llength $rest] > 0} {
  lappend bus_branches [branch_buffer $trunk_cell [centroid $rest] $rest clk_rfbus_other]
}

# The tree builder keeps the hand-placed trunk and builds the rest below it,
# through the clock gates, balanced clock by clock with the partitions' own
# insertion delay. clk_axi gets its tree from the port.
set trunk_cells [concat [list $root $centre $bus_root $bus_hub $hub(west) $hub(east)] $band_buffers $bus_branches]
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
detailed_placement
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_tree_buffers -sink_clustering_buffer $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_max_slew \
  -max_skew $clock_max_skew -apply_ndr none
unset_dont_touch [lmap inst $trunk_cells {$inst getName}]

# No trunk net may drive a sink: those left on one move behind a leaf buffer
puts "leaf buffers: [split_mixed_nets $clock_ports $clock_leaf_buffer]"
detailed_placement
estimate_parasitics -placement

# The builder prices trunks at default width, and its widest nets came out
# over the 0.3 pF limit once routed at double width (0.34 pF on global
# routes for 0.24 pF here)
set split_keep $trunk_cells
if {$split_band_trunks ne "0"} {
  set split_keep [concat [list $root $centre $bus_root $bus_hub $hub(west) $hub(east)] $bus_branches]
}

# A band split "beside" its buffer takes a copy of the buffer on the same
# input, so that its registers keep their depth in the tree
set split_beside {}
if {$split_band_trunks eq "beside"} {
  set split_beside $band_buffers
}
set band_copies {}
puts "heavy trunks split: [split_heavy_trunks $clock_ports $trunk_load_limit $split_keep $split_beside band_copies]"
set band_buffers [concat $band_buffers $band_copies]
detailed_placement
estimate_parasitics -placement

# Balance at the slow corner, midway between early and late as the port
# budgets count. A partition's registers see its pin's arrival plus its own
# tree, which the builder took as its late value, so the column's bands wait
# for the later side first and then each side's hub for the column.
set ::clock_tree_built 1
set partition_tree [partition_latency [lindex $::env(FLOW_EXTRA_LIBS) 0] \
  [get_property [get_pins [iterm_name [lindex [partition_pins west] 0]]] slew_max]]
puts [format "partition tree %.3f ns behind its pin" $partition_tree]

proc partition_lag {side} {
  set pin [iterm_name [lindex [partition_pins $side] 0]]
  return [expr {[clock_arrival $pin slow] + $::partition_tree - [mean_clock_arrival clk_core slow]}]
}

set added 0
while {max([partition_lag west], [partition_lag east]) > $balance_step} {
  if {[incr added] > $balance_limit} {
    error "column bands still early after $balance_limit buffers"
  }
  foreach buffer $band_buffers {
    branch_buffer $balance_cell [pin_location [$buffer getName] A] [list [$buffer findITerm A]] clk_core_wait
  }
  estimate_parasitics -placement
}
puts "clk_core bands: $added balance buffers each"

foreach side {west east} {
  set added 0
  while {-[partition_lag $side] > $balance_step} {
    if {[incr added] > $balance_limit} {
      error "clk_core $side partitions still early after $balance_limit buffers"
    }
    branch_buffer $balance_cell [pin_location [$hub($side) getName] A] [list [$hub($side) findITerm A]] clk_core_delay_$side
    estimate_parasitics -placement
  }
  puts [format "clk_core %s partitions: %d balance buffers, %+.3f ns from the column" $side $added [partition_lag $side]]
}

# clk_axi meets clk_core at the registers that exchange data, which are the
# column's own, so its tree waits for the core tree's mean
set added 0
while {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axi slow] > $balance_step} {
  if {[incr added] > $balance_limit} {
    error "clk_axi still early after $balance_limit buffers"
  }
  trunk_buffer [$block findNet clk_axi] $balance_cell [list [port_x clk_axi] [expr {$die_height - $trunk_port_offset}]] clk_axi_delay
  estimate_parasitics -placement
}
puts [format "clk_axi: %d balance buffers, %+.3f ns from clk_core" $added \
  [expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk_core slow]}]]

# Clock gates whose registers the tree clocks too early for an input's
# budget, which counts from the registers' mean, wait behind balance buffers
if {[info exists late_clock_gates]} {
  foreach {gate count} $late_clock_gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      error "no clock gate $gate"
    }
    # On the gate's output, so that the net ahead of it stays a leaf
    for {set k 0} {$k < $count} {incr k} {
      set loads {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      branch_buffer $balance_cell [pin_location $gate GCLK] $loads clk_core_late
    }
  }
  estimate_parasitics -placement
  puts "late clock gates: $late_clock_gates"
}

# Trunks at twice the width and spacing of Metal4 and Metal5
set trunk_span [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] :]
create_ndr -name clock_trunk -width [list $trunk_span *2] -spacing [list $trunk_span *2]
set trunks [trunk_nets $clock_ports]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_nets_on_layers -layers [join $trunk_layers -] [lmap net $trunks {get_nets [$net getName]}]
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
pad_balance_buffers $balance_buffers $balance_padding
detailed_placement

# Spare flops are held once the tree is built
if {[info exists spare_group_cells]} {
  set_dont_touch [get_cells spare_*_sdfrbp_*]
}

# Port budgets now count from the registers' mean arrival. The -add_delay
# input delays of the second reading would stack on those of the first, so
# the first are removed before it.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
}
read_constraints
estimate_parasitics -placement

# test_mode crosses the die from the south edge to all four partitions, on
# one net behind its port's buffer: a strong driver takes that net
set test_buffer [[lindex [[$block findNet $test_mode_port] getITerms] 0] getInst]
trunk_buffer [output_net $test_buffer] $test_mode_driver [pin_location [$test_buffer getName] X] test_mode_drive

# Margins cover the sign-off's extraction, about 11% above the flow's at the
# slow corner, and routes longer than their estimates; the repairs after
# routing keep no margin. test_mode is held by case analysis in both modes,
# and its net is left unrepaired under it, so the case is lifted here.
unset_case_analysis [get_ports $test_mode_port]
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports $test_mode_port]

# Nets of test_mode's buffer tree and its inverted copies read as constants
# in every mode, so no later repair looks at them: a weak driver of a wide
# one gets a buffer behind it. An inverter's 900 um net read 1.41 ns of slew
# at the sign-off, and buf_16 cells here kept the detailed route from closing.
set pending [list [$block findNet $test_mode_port]]
set seen {}
set strengthened 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net in $seen} {
    continue
  }
  lappend seen $net
  set driver [net_driver $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $weak_driver_cells} {
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) > $test_mode_reach} {
      set strong [trunk_buffer $net $test_mode_branch_driver \
        [pin_location [[$driver getInst] getName] [[$driver getMTerm] getName]] test_mode_drive]
      set net [output_net $strong]
      incr strengthened
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer [[$iterm getInst] getMaster]]} {
      lappend pending [output_net [$iterm getInst]]
    }
  }
}
puts "test_mode nets with a strong driver added: $strengthened"

# Drivers of nets under case analysis are held from here on
if {[info exists held_case_ports]} {
  puts "drivers held on case nets: [hold_case_drivers $held_case_ports]"
}

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
detailed_placement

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

# Diodes across the partitions' edges: their abstracts carry no antenna
# figures for the wires inside, which can break the rule in the GDS
source $flow_dir/top/edge_antennas.tcl

check_placement -verbose
estimate_parasitics -placement
set lines [slack_lines $repair_corners]
lappend lines "" "trunk nets [llength $trunks], edge diodes $edge_diodes" "" [clock_tree_report $clock_ports]
sta::with_output_to_variable rules {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend lines $rules
stage_report cts [join $lines \n]

keep_drops_off_macros $trunk_drop_layer $trunk_drop_strip

save_stage 7_clock_tree
