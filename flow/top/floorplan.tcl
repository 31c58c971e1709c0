# Top floorplan: partitions in two rows facing a central column, bus corridor at mid-height

source [file join [file dirname [info script]] .. common.tcl]

foreach lef [kit_lefs] {
  read_lef $lef
}
read_slow_liberty
read_verilog $::env(FLOW_NETLIST)
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Banks by master, in name order: the first half lies north of the corridor
proc banks {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 4} {
    error "expected four banks matching $pattern, found [llength $found]"
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}
set skew     [banks $skew_banks]
set boundary [banks $boundary_banks]

# Outline 1.5 wide to 1 tall, set by whichever needs more: the two partition
# rows, or the column's banks with their keep-outs and 200 um of logic strip
set partition_master [$db findMaster $partition]
if {$partition_master eq "NULL"} {
  error "no abstract of $partition"
}
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
# The partition's abstract must have the outline that its grade fixes
lassign $partition_outline fixed_width fixed_height
if {abs($partition_width - $fixed_width) > 1e-6 || abs($partition_height - $fixed_height) > 1e-6} {
  error [format "the abstract of %s is %.2f x %.2f um, and the grade fixes %.2f x %.2f um" \
    $partition $partition_width $partition_height $fixed_width $fixed_height]
}
set sram_width 0.0
foreach bank [concat $skew $boundary] {
  set sram_width [expr {max($sram_width, [microns [[$bank getMaster] getWidth]])}]
}
set column_least [expr {$sram_width + 2 * $sram_halo + $logic_strip_width}]
set rows_height  [expr {2 * $partition_height + $row_gap + 2 * $edge_margin_y}]
set width [expr {max($die_aspect * $rows_height, 2 * ($partition_width + $column_gap + $edge_margin_x) + $column_least)}]
set width [snap $width $track_pitch_x]
set height [snap [expr {$width / $die_aspect}] $track_pitch_y]
lassign $die_outline fixed_width fixed_height
if {abs($width - $fixed_width) > 1e-6 || abs($height - $fixed_height) > 1e-6} {
  error [format "die %.2f x %.2f um differs from the grade's %.2f x %.2f um" $width $height $fixed_width $fixed_height]
}
set row_height [expr {[[core_site] getHeight] / double($dbu)}]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Partitions on the track grid, so that mirrored copies keep their pins on the top's tracks
set south_y  [expr {floor(($height - 2 * $partition_height - $row_gap) / 2 / $track_pitch_y) * $track_pitch_y}]
set north_y  [expr {$south_y + $partition_height + $row_gap}]
set east_x   [expr {$width - $edge_margin_x - $partition_width}]
set corners  [list north_west [list $edge_margin_x $north_y] north_east [list $east_x $north_y] \
  south_west [list $edge_margin_x $south_y] south_east [list $east_x $south_y]]
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
foreach {name corner orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  place_block $inst {*}[dict get $corners $corner] $orient
}

# Column: banks in its middle, with a logic strip on each side facing a
# partition row. Banks against the column's west side left 1868 congested
# places in the first global route, against 124.
set column_west [expr {$edge_margin_x + $partition_width + $column_gap}]
set column_east [expr {$width - $column_west}]
set centre_y    [expr {$south_y + $partition_height + $row_gap / 2}]
set bank_x      [snap [expr {($column_west + $column_east - $sram_width) / 2}] $track_pitch_x]

# Skew banks next to the corridor, boundary banks further out, pins toward the centre
set north_stack [list [lindex $skew 1] [lindex $skew 0] [lindex $boundary 1] [lindex $boundary 0]]
set south_stack [list [lindex $skew 2] [lindex $skew 3] [lindex $boundary 2] [lindex $boundary 3]]
set y [expr {$centre_y + $corridor_height / 2 + $sram_halo}]
foreach bank $north_stack {
  place_block $bank $bank_x $y R0
  set y [expr {$y + [microns [[$bank getMaster] getHeight]] + $bank_spacing}]
}
set y [expr {$centre_y - $corridor_height / 2 - $sram_halo}]
foreach bank $south_stack {
  set y [expr {$y - [microns [[$bank getMaster] getHeight]]}]
  place_block $bank $bank_x $y MX
  set y [expr {$y - $bank_spacing}]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Bus stages fenced at the two ends of the corridor
proc fence {name pattern x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells match $pattern"
  }
  return $members
}
set corridor_low  [expr {$centre_y - $corridor_height / 2}]
set corridor_high [expr {$centre_y + $corridor_height / 2}]
set west_members [fence bus_west $bus_stage_west $column_west $corridor_low \
  [expr {$column_west + $bus_region_width}] $corridor_high]
set east_members [fence bus_east $bus_stage_east [expr {$column_east - $bus_region_width}] $corridor_low \
  $column_east $corridor_high]

# Fences of whole units, in microns, where a grade asks for them
if {[info exists unit_fences]} {
  foreach {name pattern x0 y0 x1 y1} $unit_fences {
    fence $name $pattern $x0 $y0 $x1 $y1
  }
}

# Pins: north and south over the column, the bus across the row gap
place_pin -pin_name $clock_port -layer $clock_pin_layer \
  -location [list [expr {$width / 2}] $height] -force_to_die_boundary
place_pin -pin_name clk_rfbus -layer Metal5 -location [list 0 $centre_y] -force_to_die_boundary

# The clk_axi port's net is a clock trunk too, so its pin is on Metal4 like
# clk_core's, above the AXI registers in the column's west quarter
place_pin -pin_name clk_axi -layer $clock_pin_layer \
  -location [list [snap [expr {$column_west + ($column_east - $column_west) / 4}] $track_pitch_x] $height] -force_to_die_boundary

# North ports over the column, or over the part of it that the grade names
set north_west $column_west
set north_east $column_east
if {[info exists north_pin_span]} {
  lassign $north_pin_span low high
  set north_west [snap [expr {$column_west + $low * ($column_east - $column_west)}] $track_pitch_x]
  set north_east [snap [expr {$column_west + $high * ($column_east - $column_west)}] $track_pitch_x]
}

set gap_low  [expr {$south_y + $partition_height}]
set gap_high [expr {$north_y}]
foreach {pattern side} $pin_sides {
  if {$pattern in [list $clock_port clk_axi clk_rfbus]} {
    continue
  }
  switch $side {
    north { set region top:$north_west-$north_east }
    south { set region bottom:$column_west-$column_east }
    west  { set region left:$gap_low-$gap_high }
    east  { set region right:$gap_low-$gap_high }
  }
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

stage_report floorplan [format "die %.2f x %.2f um\npartition %.2f x %.2f um, rows at %.2f and %.2f\ncolumn %.2f to %.2f um (%.2f wide, %.2f needed)\nbus fences %d and %d cells" \
  $width $height $partition_width $partition_height $south_y $north_y $column_west $column_east \
  [expr {$column_east - $column_west}] $column_least $west_members $east_members]

save_stage 1_floorplan
