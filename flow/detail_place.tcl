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

# The fanout limit gives scan_en and the reset trees their buffers
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
