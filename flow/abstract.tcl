# Abstract and slow-corner timing view of the placed partition, for the top

source [file join [file dirname [info script]] common.tcl]

# The view is written without port drivers, or every arc would carry one
set ::env(SDC_FOR_VIEWS) 1
load_stage 6_detail_place
read_constraints

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

write_timing_model -library_name ste_track_slow $build_dir/ste_track_slow.lib
write_abstract_lef -bloat_occupied_layers $build_dir/ste_track.lef
