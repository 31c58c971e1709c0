# First global placement, ahead of scan stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

# Synthesis buffers were sized without locations
remove_buffers

set_routing_layers -signal [join $signal_layers -]

# Partial blockages thin the placement where the global route overflowed.
# They only steer the global placer and are taken out again afterwards.
set partial_blockages {}
if {[info exists place_partial_blockages]} {
  foreach {area density} $place_partial_blockages {
    lappend partial_blockages [create_blockage -region $area -max_density $density]
  }
}
global_placement -density $place_density -routability_driven
foreach blockage $partial_blockages {
  odb::dbBlockage_destroy $blockage
}

save_stage 4_global_place
