# Electrical repair, scan enable tree and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch
read_constraints

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# A partition's outputs drive wires of about 1 mm at the top
if {$output_port_buffer ne ""} {
  buffer_ports -outputs -buffer_cell $output_port_buffer
}

# Every input that switches meets a buffer first. buffer_ports passes over
# inputs under case analysis (test_mode in func), so those get one by hand.
if {[info exists input_port_buffer]} {
  buffer_ports -inputs -buffer_cell $input_port_buffer
  foreach port [get_ports -filter {direction == input}] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL" || [get_full_name $port] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
      continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] > 1 || ![string match sg13g2_buf_* [$master getName]]} {
      set name [string map {[ _ ] _} [get_full_name $port]]
      insert_buffer -buffer_cell $input_port_buffer -net [$net getName] -buffer_name input_$name -net_name input_$name
    }
  }
}

# Constant inputs of the SRAMs (the BIST port, the write mask, unused data
# bits) share tie cells, up to block_tie_loads adjacent pins a cell. The
# repair gives every block pin a tie cell of its own (451 at the two SRAMs,
# 3,270 um2); the shared ties' nets are kept whole under dont_touch.
proc share_block_ties {max_loads span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set made 0
  set freed 0
  foreach net [$block getNets] {
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend pins [list $iterm [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] || [llength $pins] == 0} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    # Pins of one block in order along its edge, cut into runs of at most
    # max_loads pins within span microns (pin shapes on one edge differ in
    # height by up to a micron)
    set runs {}
    set run {}
    foreach pin [lsort -index 1 [lsort -index 2 -integer $pins]] {
      lassign $pin iterm inst x y
      if {[llength $run]} {
        lassign [lindex $run 0] - first_inst first_x first_y
        if {$inst ne $first_inst || [llength $run] >= $max_loads || abs($y - $first_y) > 2 * $dbu || $x - $first_x > $span * $dbu} {
          lappend runs $run
          set run {}
        }
      }
      lappend run $pin
    }
    if {[llength $run]} {
      lappend runs $run
    }
    foreach run $runs {
      set name "block_tie_$made"
      set tie  [odb::dbInst_create $block $master $name]
      set tied [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach pin $run {
        lassign $pin iterm - x y
        $iterm disconnect
        $iterm connect $tied
        incr sum_x $x
        incr sum_y $y
      }
      [$tie findITerm $output] connect $tied
      $tie setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      $tie setPlacementStatus PLACED
      set_dont_touch [get_nets ${name}_net]
      incr made
    }
    # The old tie keeps its other loads; one with none left goes
    set left 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr left
      }
    }
    if {$left == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr freed
    }
  }
  connect_supplies
  return [list $made $freed]
}
if {[info exists block_tie_loads]} {
  lassign [share_block_ties $block_tie_loads $block_tie_span] made freed
  puts "block pins' ties: $made shared tie cells, $freed old ties removed"
  estimate_parasitics -placement
}

# The fanout limit gives scan_en and the reset trees their buffers
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
write_verilog $build_dir/6_detail_place.v
