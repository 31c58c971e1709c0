# Congestion map of the bus corridor after global routing, from the top's DEF

set build_dir $::env(FLOW_BUILD)
set lef_dir   $::env(PLATFORM_DIR)/lef
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $lef_dir/$lef.lef
}
foreach lef $::env(FLOW_EXTRA_LEFS) {
  read_lef $lef
}
read_def $build_dir/8_global_route.def
set_thread_count $::env(FLOW_THREADS)

# The picture tool routes the placed DEF again with the flow's layer
# adjustments, since the router's own guides do not load here
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/top/settings.tcl
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 5

# The corridor with a bank's height of the column above and below it
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set middle [expr {[$die yMax] / 2.0 / $dbu}]
set west   [expr {[$die xMax] / $dbu * $corridor_picture_span}]
set east   [expr {[$die xMax] / $dbu * (1 - $corridor_picture_span)}]
set half   [expr {$corridor_height / 2 + $corridor_picture_margin}]

gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set area [list $west [expr {$middle - $half}] $east [expr {$middle + $half}]]

# Or an area that the make target names, in microns
if {[info exists ::env(FLOW_PICTURE_AREA)] && $::env(FLOW_PICTURE_AREA) ne ""} {
  set area $::env(FLOW_PICTURE_AREA)
}
save_image -area $area -width $::env(FLOW_PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(FLOW_PICTURE)
