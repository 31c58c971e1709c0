# First global placement, ahead of scan stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

# Synthesis buffers were sized without locations
remove_buffers

set_routing_layers -signal [join $signal_layers -]
global_placement -density $place_density -routability_driven

save_stage 4_global_place
