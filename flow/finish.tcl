# Fill cells and the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
load_stage 9_detail_route

# Plain fill only: the kit's decap cells break Metal1 spacing once routed
filler_placement $fill_cells
connect_supplies
check_placement -verbose

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    incr fillers
  }
}
stage_report finish "fill cells $fillers"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v
