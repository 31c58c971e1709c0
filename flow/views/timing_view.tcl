# Timing view of a routed level at one corner, from its netlists and the sign-off's extraction

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] common.tcl]
set corner [views_env VIEWS_CORNER]
set out_dir [views_env VIEWS_DIR]
file mkdir $out_dir

# One corner per session, or the view takes another corner's clock-to-output.
# The top is read flat, each partition from its netlist and extraction, so
# that its view follows the paths across the partitions' edges as flat
# timing does (over the partition's view they came out up to 7 ps apart).
read_corner_liberty $corner
foreach netlist [views_env VIEWS_NETLISTS] {
  read_verilog $netlist
}
link_design $top_module
read_spef [views_env VIEWS_SPEF]
foreach {instance spef} [expr {[info exists ::env(VIEWS_INSTANCE_SPEFS)] ? $::env(VIEWS_INSTANCE_SPEFS) : ""}] {
  read_spef -path $instance $spef
}

# The view is written without port drivers, or every arc would carry one.
# The top's constraints set the driver whatever SDC_FOR_VIEWS says, so the
# command is made a no-op for this session.
set ::env(SDC_FOR_VIEWS) 1
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# Files and library take the level's name, which a grade other than the
# base adds to the module's
set name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : $top_module}]
set lib $out_dir/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $lib

# Long-life derates in the delay arcs, and the guard on every compared table
set longlife [views_env VIEWS_LONGLIFE]
set derates [longlife_derates $longlife]
lassign [delay_arc_factors $derates] late_factor early_factor
set guard [views_env VIEWS_GUARD]
set note [format "Delay arcs scaled by %.4f late (%.3f / %.3f) and %.4f early; %.3f ns guard on delays and checks" \
  $late_factor [expr {$late_factor * [dict get $derates late_cell]}] [dict get $derates late_cell] $early_factor $guard]
set arcs [scale_delay_arcs $lib $late_factor $early_factor $note $guard]
puts "$arcs pairs of delay arcs scaled: $note"
stamp_view $lib "[join [views_env VIEWS_NETLISTS] {, }] with the sign-off's $corner extraction"
