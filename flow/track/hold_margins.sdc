# Layout only: hold margins of the partition's repair by endpoint class

# The repair keeps hold_margin in hand at every endpoint, which serves the
# output ports and the paths from input ports. Flops' and SRAMs' clock pins
# carry the rest of their class's margin as hold uncertainty, so that the
# margin stays out of every other check. The margins are derived in the
# specification (section on hold margins) from the sign-off's reading against
# the flow's. Views and the hand-off constraints are written without it.
if {![info exists ::env(SDC_FOR_VIEWS)] && ![info exists ::env(VIEWS_MODE)]} {
    set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name == A_CLK"]
    set flop_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"]
    set_clock_uncertainty -hold [expr {$::longlife_hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $sram_clock_pins
    set_clock_uncertainty -hold [expr {$::longlife_hold_uncertainty + $::flop_hold_margin - $::hold_margin}] $flop_clock_pins
}
