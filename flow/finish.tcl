# Fill cells and the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
load_stage 9_detail_route
set block [ord::get_db_block]

# Trunk tapers, where the level asks. The trunk redraw keeps the router's
# tapered wiring on a net whose widened stretch meets another net away from
# the pins it redrew. Such a net is widened again here, the other nets in its
# way are routed anew and the trunk pins that this route moved are redrawn,
# for a few rounds. A net that still meets another keeps its taper.
proc tapered_trunks {bottom} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach item [wire_items [$net getWire]] {
      if {[lindex $item 0] eq "segment" && [[lindex $item 1] getRoutingLevel] >= $bottom && ![lindex $item 6]} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc restore_wire {net items} {
  set rule_of [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set rule_of [$layer getName] [[$net getNonDefaultRule] getLayerRule $layer]
    }
  }
  write_items $net $items $rule_of
}

if {[info exists trunk_taper_repair] && $trunk_taper_repair} {
  source $flow_dir/corners.tcl
  source $flow_dir/trunk_access.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
  set trunks [trunk_rule_nets]
  keep_nets_on_layers -layers [join $trunk_layers -] $trunks
  set trunk_names [lmap net $trunks {get_full_name $net}]
  set lowest_trunk [[[ord::get_db] getTech] findLayer [lindex $trunk_layers 0]]
  set bottom [$lowest_trunk getRoutingLevel]
  set report $build_dir/reports/trunk_taper_drc.rpt

  set widened 0
  set rerouted {}
  for {set round 1} {$round <= $trunk_taper_repair} {incr round} {
    array unset original
    foreach net [tapered_trunks $bottom] {
      set original($net) [wire_items [$net getWire]]
      redraw_access $net $original($net) $lowest_trunk {} 1
    }
    if {![array size original]} {
      break
    }
    set others {}
    foreach violation [check_route $report] {
      foreach name [lindex $violation 0] {
        set other [$block findNet $name]
        if {$other ne "NULL" && $name ni $trunk_names && $name ni $others && [$other getWire] ne "NULL"} {
          lappend others $name
        }
      }
    }
    puts "trunk taper round $round: [array size original] nets widened, [llength $others] nets in their way"
    incr widened [array size original]
    if {![llength $others]} {
      break
    }
    foreach name $others {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    set rerouted [lsort -unique [concat $rerouted $others]]

    # The trunks give way last; the pins that the route reaches by a jog again get their stacks back
    detailed_route -output_drc $build_dir/reports/trunk_taper_route.rpt -first_nets $trunk_names \
      -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
    redraw_trunks $lowest_trunk $trunk_rounds $build_dir/reports/trunk_drc.rpt
  }

  # Nets that still meet another go back to the router's wiring
  set kept {}
  foreach violation [check_route $report] {
    foreach name [lindex $violation 0] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [info exists original($net)] && $name ni $kept} {
        restore_wire $net $original($net)
        lappend kept $name
      }
    }
  }
  set violations [llength [check_route $report]]
  if {$violations} {
    error "$violations router violations after the trunk taper repair"
  }
  set taper_lines [list "trunk nets widened again $widened, kept tapered [llength [tapered_trunks $bottom]]" \
    "nets routed anew beside them [llength $rerouted]"]
}

# Plain fill only: the kit's decap cells break Metal1 spacing once routed
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# A net that keeps a port's name after scan stitching took the port away
# (the tie that held a scan output low) would read as the port's own net in
# the DEF and the netlist, with two drivers
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_inner"
  }
}

set fillers 0
foreach inst [$block getInsts] {
  if {[string match $fill_pattern [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set lines [list "fill cells $fillers"]
if {[info exists taper_lines]} {
  set lines [concat $lines $taper_lines]
}
stage_report finish [join $lines \n]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
