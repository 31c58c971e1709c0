# Abstract and one corner's timing view of the placed partition, for the top

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)

# One corner per session, or a view takes another corner's clock-to-output.
# The view is written without port drivers, or every arc would carry one.
set ::env(SDC_FOR_VIEWS) 1
read_corner_liberty $corner
read_db $build_dir/6_detail_place.odb
read_constraints

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

write_timing_model -library_name ste_track_$corner $build_dir/ste_track_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/ste_track.lef
}
