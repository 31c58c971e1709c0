# Layout only: setup margin on the top's SRAM read paths

# SRAM read paths set the top's setup slack. On four layouts of the same
# netlist the sign-off read the worst of them at +0.18 to +0.42 ns, as the
# tree happened to clock an SRAM late against its capture registers, while the
# repair's own margin is 0.05 ns. Paths that start at an SRAM carry
# sram_read_margin more in the layout's timing. A clock uncertainty on the
# capture registers did the same, but also held back hold repair on their scan
# inputs. Views and the hand-off constraints are written without this file.
if {![info exists ::env(SDC_FOR_VIEWS)] && ![info exists ::env(VIEWS_MODE)]} {
    setup_margin_from [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] $::sram_read_margin
}

# Paths from the reset input carry reset_input_margin more where a grade sets
# it. Flat timing counts the reset's budget from the mean of every register,
# partitions included, and read those paths about 0.12 ns tighter than the
# top's sign-off in the eight-lane grade.
if {![info exists ::env(SDC_FOR_VIEWS)] && ![info exists ::env(VIEWS_MODE)] && [info exists ::reset_input_margin]} {
    setup_margin_from [get_ports rst_core_n] $::reset_input_margin
}
