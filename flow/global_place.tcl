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
# Padding spreads a unit's cells where the global route overflowed; it is
# taken off again before legalization
if {[info exists place_unit_padding]} {
  foreach {pattern sites} $place_unit_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
  }
}
global_placement -density $place_density -routability_driven
if {[info exists place_unit_padding]} {
  foreach {pattern sites} $place_unit_padding {
    set_placement_padding -instances [get_cells $pattern] -left 0 -right 0
  }
}
foreach blockage $partial_blockages {
  odb::dbBlockage_destroy $blockage
}

# Spare groups go where the placed registers are, ahead of scan stitching
if {[info exists spare_group_cells]} {
  source $flow_dir/spares.tcl
  lassign [insert_spare_groups] groups least group_area
  stage_report spares [format "spare groups %d (area share asks %d), %.1f um2 each" $groups $least $group_area]
}

save_stage 4_global_place
