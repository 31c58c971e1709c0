# Partition floorplan: outline from the cell area, SRAMs on the outer edges, pins facing the column

source [file join [file dirname [info script]] .. common.tcl]

foreach lef [kit_lefs] {
  read_lef $lef
}
read_slow_liberty
read_verilog $::env(FLOW_NETLIST)
link_design $top_module

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc sram_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Cell area as placed: flops at their scan twin's size, plus placement repair
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area [expr {$cell_area * $placement_growth}]

# Outline: 52% over the core less the SRAMs and their keep-outs
set reference [sram_instance $reference_sram]
set search    [sram_instance $search_sram]

set sram_width  [expr {[[$reference getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$reference getMaster] getHeight] / double($dbu)}]
set row_height  [expr {[[core_site] getHeight] / double($dbu)}]

# One row of margin north and south keeps the outer rails inside the outline.
# The SRAMs sit flush with the outline, so a row's height of each lies outside the core.
set margin  $row_height
set blocked [expr {2 * ($sram_width + $sram_halo) * ($sram_height + $sram_halo - $margin)}]
set width   [expr {ceil(($sram_width + $sram_halo + $logic_strip_width) / $track_pitch_x) * $track_pitch_x}]
set core_height [expr {($cell_area / $utilization_target + $blocked) / $width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set height  [expr {$core_height + 2 * $margin}]

# A grade with a fixed outline stops when the netlist gives another
if {[info exists partition_outline]} {
  lassign $partition_outline fixed_width fixed_height
  if {abs($width - $fixed_width) > 1e-6 || abs($height - $fixed_height) > 1e-6} {
    error [format "outline %.2f x %.2f um differs from the grade's fixed %.2f x %.2f um" $width $height $fixed_width $fixed_height]
  }
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width [expr {$height - $margin}]] -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAMs flush with the outline's west and outer edges, pins toward the lanes.
# They overhang the core by the margin row, which place_macro refuses, so
# odb places them.
foreach {sram orient y} [list $reference R0 [expr {$height - $sram_height}] $search MX 0] {
  $sram setOrient $orient
  $sram setLocation 0 [expr {round($y * $dbu)}]
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins on the east edge, Metal3 and Metal5; clk_core on Metal5 among the control pins
set clock_y [expr {round($clock_pin_height * $height / $track_pitch_y) * $track_pitch_y}]
place_pin -pin_name $clock_port -layer $clock_pin_layer -location [list $width $clock_y] \
  -pin_size $clock_pin_size -force_to_die_boundary
foreach {pattern low high} $pin_bands {
  set ports [get_ports $pattern]
  set_io_pin_constraint -pin_names $ports -region right:[expr {$low * $height}]-[expr {$high * $height}]
}

# The top's double-width trunk keeps double spacing to other wires, so the
# tracks beside the clock pin stay free of other pins
set clock_free [format "right:%.2f-%.2f" [expr {$clock_y - $clock_pin_clearance}] [expr {$clock_y + $clock_pin_clearance}]]
place_pins -hor_layers $pin_layers -ver_layers Metal4 -exclude top:* -exclude bottom:* -exclude left:* \
  -exclude $clock_free

set utilization_core [expr {$cell_area / ($width * $core_height - $blocked)}]
stage_report floorplan [format "outline %.2f x %.2f um\ncell area estimate %.0f um2\nsram area with halos %.0f um2\nutilization estimate %.3f" \
  $width $height $cell_area $blocked $utilization_core]

save_stage 1_floorplan
