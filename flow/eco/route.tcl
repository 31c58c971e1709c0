# ECO route: the touched nets only, with repair held to them

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_access.tcl
load_stage_corners 1_patch $repair_corners
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
source $::env(ECO_PLAN)

set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
keep_nets_on_layers -layers [join $trunk_layers -] [trunk_rule_nets]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the patch touched lose their wires
set touched {}
set handle [open $build_dir/reports/touched_nets.txt]
while {[gets $handle line] >= 0} {
  set name [lindex $line 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the patched top"
  }
  lappend touched $net
}
close $handle

# The touched nets stay below the clock trunks' layers: a new wire beside a
# trunk adds coupling to the clock paths of nets that the change never touched
set eco_layers [lrange $signal_layers 0 0]
set below [lindex $trunk_layers 0]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
      && [$layer getRoutingLevel] < [[[[ord::get_db] getTech] findLayer $below] getRoutingLevel]} {
    lappend eco_layers [$layer getName]
  }
}
set touched_trunks {}
set touched_signals {}
foreach net $touched {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend touched_trunks $net
  } else {
    lappend touched_signals $net
  }
}
keep_nets_on_layers -layers [lindex $eco_layers 0]-[lindex $eco_layers end] [get_nets [lmap net $touched_signals {$net getName}]]

# Start cells, and nets that the patch left alone, stay as they are: every
# start cell is held in place through repair and legalizing
set held {}
foreach inst [$block getInsts] {
  if {![string match ${eco_prefix}* [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells ${eco_prefix}*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [concat VDD VSS [lmap net $touched {$net getName}]]]

# A copy of each untouched trunk's wiring, kept on a net of its own with the
# wire detached, so that the router does not see it
proc keep_copy {net} {
  set holder [odb::dbNet_create [ord::get_db_block] "[$net getName]__eco_copy"]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  return [list $holder $copy [wire_items [$net getWire]]]
}
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set net_copies [dict create]
foreach net [trunk_rule_nets] {
  set net [$block findNet [get_full_name $net]]
  if {![dict exists $touched_names [$net getName]]} {
    dict set net_copies [$net getName] [keep_copy $net]
  }
}

# For each detailed route the untouched trunks are held: each becomes a
# special net whose shapes the router must leave alone, and gets its own
# wiring back afterwards. The router otherwise moves trunks to make room,
# and their pins lose their via stacks. Holding every untouched net shut
# 184 pins of the new cells off from the router.
proc hold_trunks {} {
  set block [ord::get_db_block]
  dict for {name kept} $::net_copies {
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item [lindex $kept 2] {
      switch -- [lindex $item 0] {
        segment {
          lassign $item kind layer x1 y1 x2 y2 ruled
          set width [$layer getWidth]
          if {$ruled && $rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set width [[$rule getLayerRule $layer] getWidth]
          }
          set half [expr {$width / 2}]
          odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
        }
        via {
          lassign $item kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
        }
        patch {
          lassign $item kind layer x y dx1 dy1 dx2 dy2
          odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
  }
}

proc release_trunks {} {
  set block [ord::get_db_block]
  dict for {name kept} $::net_copies {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lassign $kept holder copy items
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
    odb::dbNet_destroy $holder
    dict set ::net_copies $name [keep_copy $net]
  }
}

proc route_touched {args} {
  hold_trunks
  detailed_route {*}$args
  release_trunks
}

# A touched trunk keeps its wiring, with its via stacks, and the router only
# adds the way to its new pin
global_route -start_incremental
foreach net $touched_signals {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
estimate_parasitics -global_routing
set before [slack_lines $repair_corners]

# Repair on the global routes, of the touched nets alone. Their paths are
# repaired to a margin above the release's worst setup slack, so that the
# change does not set the top's worst path.
set eco_setup_margin 0.40
set restore_rounds 4

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
if {[info exists hold_missed_only] && $hold_missed_only} {
  repair_hold_at_margin $hold_margin
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
set after [slack_lines $repair_corners]

route_touched -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -droute_end_iter 64

# Repair on the extracted wires, still of the touched nets alone
use_extraction_rules [routed_rules_file]
repair_on_routed_wires -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $routed_design_margin -cap_margin $routed_design_margin]
set moved 0
foreach item $held {
  lassign $item inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  error "the repair moved $moved start cells"
}

# Trunk pins of the touched trunk nets: via stacks in place of the router's
# jogs, as the flow draws every trunk, in rounds with the router's repair.
# A pin whose stack still meets other metal keeps the router's way in.
proc redraw_touched_trunks {nets lowest_trunk rounds report} {
  set count [dict create]
  foreach net [trunk_rule_nets] {
    set net [[ord::get_db_block] findNet [get_full_name $net]]
    foreach item [wire_items [$net getWire]] {
      if {[lindex $item 0] eq "via"} {
        dict incr count [list [layer_index [[lindex $item 1] getTopLayer]] [lindex $item 1]]
      }
    }
  }
  set ::stack_vias [dict create]
  set most [dict create]
  dict for {key uses} $count {
    lassign $key level via
    if {![dict exists $most $level] || $uses > [dict get $most $level]} {
      dict set most $level $uses
      dict set ::stack_vias $level $via
    }
  }
  set names [lmap net $nets {$net getName}]
  set redrawn 0
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach net $nets {
      set points [redraw_access $net [wire_items [$net getWire]] $lowest_trunk {}]
      if {$round == 1} {
        incr redrawn [llength $points]
      }
    }
    if {![llength [check_route $report]]} {
      return $redrawn
    }
    route_touched -output_drc $report
  }
  # Nets still in violation go back to the router's own wiring
  foreach violation [check_route $report] {
    foreach net $nets {
      if {[$net getName] in [lindex $violation 0] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  route_touched -output_drc $report
  return $redrawn
}

set lowest_trunk [[[ord::get_db] getTech] findLayer [lindex $trunk_layers 0]]
set trunk_pins [redraw_touched_trunks $touched_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt]

# The routed repair's own route may move untouched trunks too. They go back
# to their wiring, and the touched nets in their way are routed again, for a
# few rounds.
proc moved_nets {} {
  set moved {}
  dict for {name kept} $::net_copies {
    set net [[ord::get_db_block] findNet $name]
    if {[wire_items [$net getWire]] ne [lindex $kept 2]} {
      lappend moved $net
    }
  }
  return $moved
}

set restored {}
for {set round 1} {$round <= $restore_rounds} {incr round} {
  set moved [moved_nets]
  if {![llength $moved]} {
    break
  }
  foreach net $moved {
    lassign [dict get $net_copies [$net getName]] holder copy items
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    odb::dbNet_destroy $holder
    dict set net_copies [$net getName] [keep_copy $net]
    lappend restored [$net getName]
  }
  set in_way {}
  foreach violation [check_route $build_dir/reports/restore_drc.rpt] {
    foreach name [lindex $violation 0] {
      if {[dict exists $touched_names $name] && $name ni $in_way} {
        lappend in_way $name
      }
    }
  }
  puts "restore round $round: [llength $moved] trunks back to their wiring, [llength $in_way] touched nets in their way"
  if {![llength $in_way]} {
    break
  }
  foreach name $in_way {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_touched -output_drc $build_dir/reports/restore_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
  redraw_touched_trunks $touched_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt
}
set restored [lsort -unique $restored]
set moved_left [moved_nets]
dict for {name kept} $net_copies {
  odb::dbNet_destroy [lindex $kept 0]
}

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
set violations [llength [check_route $build_dir/reports/route_drc_final.rpt]]

extract_parasitics -for_timing
set lines [concat [list "global route of the touched nets"] $before [list "" "after repair"] $after \
  [list "" "after detailed route"] [slack_lines $repair_corners] \
  [list "" "touched nets [llength $touched], of them trunk nets [llength $touched_trunks]" \
    "untouched trunks that the repair's route moved and that went back to their wiring [llength $restored]" \
    "untouched trunks left moved [llength $moved_left]: [lmap net $moved_left {$net getName}]" \
    "trunk pins redrawn as via stacks $trunk_pins" "router violations $violations" "antenna violations $antennas"]]
stage_report eco_route [join $lines \n]
save_stage 2_route
