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
set display {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

# Instances that a pattern of FLOW_PICTURE_MARK matches (spare_* for the
# spare groups), each drawn as a region box over the macros with every other
# cell and wire hidden. The viewer's own highlight needs its window, which this run lacks.
set mark [expr {[info exists ::env(FLOW_PICTURE_MARK)] ? $::env(FLOW_PICTURE_MARK) : ""}]
if {$mark ne ""} {
  set block [ord::get_db_block]
  set marked 0
  foreach inst [$block getInsts] {
    foreach pattern $mark {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set region [odb::dbRegion_create $block picture_mark_$marked]
        odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr marked
        break
      }
    }
  }
  if {$marked == 0} {
    error "no instance matches $mark"
  }
  puts "instances marked: $marked"
  foreach control {
    Nets/Signal Nets/Clock Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
    Instances/StdCells/Sequential Instances/StdCells/Combinational {Instances/StdCells/Level shifter}
    {Instances/StdCells/Clock tree/Buffer/Inverter} {Instances/StdCells/Clock tree/Clock gate}
    {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist
    {Instances/Physical/Fill cell} Instances/Physical/Endcap Instances/Physical/Welltap
    Instances/Physical/Antenna {Instances/Physical/Tie high/low}
  } {
    lappend display -display_option [list $control false]
  }
  lappend display -display_option {Misc/Regions true}
}
save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$display $::env(FLOW_PICTURE)
