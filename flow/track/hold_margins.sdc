# Layout only: hold margins of the partition's repair by endpoint

# Repair keeps hold_margin in hand at every endpoint and sram_hold_margin at
# the SRAMs' inputs, whose hold the sign-off reads up to 30 ps below the
# flow's extraction. The clock pins' own hold uncertainty carries the
# difference, so that the margin stays out of every other check. Views are
# written without it.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
    set_clock_uncertainty -hold [expr {$::longlife_hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $sram_clock_pins
}
