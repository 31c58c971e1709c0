# Electrical repair, scan enable tree and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch
read_constraints

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# The fanout limit gives scan_en, the resets and test_mode their buffer trees
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
