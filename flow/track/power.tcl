# Partition power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps as the supply pins

source [file join [file dirname [info script]] .. common.tcl]
load_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

sram_grids $sram_strap_width $sram_strap_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
