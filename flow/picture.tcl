# Layout picture of a placed level, from its DEF

set build_dir $::env(FLOW_BUILD)
set kit_ref   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $kit_ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef] {
  read_lef $lef
}
foreach lef $::env(FLOW_EXTRA_LEFS) {
  read_lef $lef
}
read_def [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$build_dir/6_detail_place.def"}]

# Supply nets hidden: the straps would cover the cells
save_image -width $::env(FLOW_PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
