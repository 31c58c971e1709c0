# ECO fill and the final database, DEF and netlist

source [file join [file dirname [info script]] .. common.tcl]
load_stage 2_route
set block [ord::get_db_block]

# Plain fill only, as in the flow: the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
connect_supplies

# The patch's own global connect left the supplies listed pin by pin, so the
# fill cells are tied here, and the supplies are written as wildcards again,
# as the flow writes them
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach inst [$block getInsts] {
    if {[string match $fill_pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $net_name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        $iterm connect $net
      }
    }
  }
  $net setWildConnected
}
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    incr fillers
  }
}
stage_report eco_finish "fill cells $fillers"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
