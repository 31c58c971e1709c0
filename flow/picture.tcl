# Layout picture of a placed level, from its DEF

set build_dir $::env(FLOW_BUILD)
set lef_dir   $::env(PLATFORM_DIR)/lef
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $lef_dir/$lef.lef
}
foreach lef $::env(FLOW_EXTRA_LEFS) {
  read_lef $lef
}
read_def [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$build_dir/6_detail_place.def"}]

# Supply nets hidden: the straps would cover the cells
save_image -width $::env(FLOW_PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
