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

# The fanout limit gives scan_en and the reset trees their buffers
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
