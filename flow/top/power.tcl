# Top power grid: TopMetal2 across the die fed from east and west, TopMetal1 outside the partitions

source [file join [file dirname [info script]] .. common.tcl]
load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps run edge to edge and become pins on the east and west
# edges, where the chip's ring feeds them. TopMetal1 is cut around each
# partition by the partition's own TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $metal_top1_width -pitch $metal_top1_pitch \
  -offset [expr {round($metal_top1_pitch * 25) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $metal_top2_width -pitch $metal_top2_pitch \
  -offset [expr {round($metal_top2_pitch * 25) / 100.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins join the TopMetal2 straps above
define_pdn_grid -macro -name partitions -cells [list $partition] -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

sram_grids $sram_strap_width $sram_strap_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
