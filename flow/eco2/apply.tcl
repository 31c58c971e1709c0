# ECO 2: the connection table on release 1.5's routed top, the route of the
# nets that it touches, and the final database, DEF and netlist

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/trunk_access.tcl
source $flow_dir/eco2/settings.tcl
source $flow_dir/eco2/hold.tcl
source $flow_dir/eco2/chains.tcl
read_liberty_corners $repair_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Net names as odb keeps them: a bracket inside a flattened name is escaped
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc net_label {net} {
  return [string map {\\[ [ \\] ]} [$net getName]]
}

# Timing on the start's wires, for the nets to hold and the figures before
use_extraction_rules [routed_rules_file]
extract_parasitics -ext_model_file [routed_rules_file]
set before [slack_lines $repair_corners]

# Nets of the worst setup and hold paths are held as they are, with the clock
# trunks. The router may still move any other net near the touched ones.
set held_names [held_net_names $eco_held_paths]

# Cells and their places before the change, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Connection table
set touched [dict create]
set held_cells [dict create]
set held_nets [dict create]
set rows 0
set renames 0
set handle [open $::env(ECO_TABLE)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line first old new
  if {[llength $line] != 3} {
    error "connection table: three fields expected in '$line'"
  }
  if {$first eq "rename"} {
    set net [find_net $old]
    if {$net eq "NULL"} {
      error "connection table: no net $old to rename"
    }
    if {[find_net $new] ne "NULL"} {
      error "connection table: net $new exists already"
    }
    $net rename $new
    dict unset touched $old
    dict set touched $new 1
    incr renames
    continue
  }
  set slash [string last / $first]
  set inst [$block findInst [string range $first 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "connection table: no instance in $first"
  }
  set iterm [$inst findITerm [string range $first [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "connection table: no pin $first"
  }
  # Spare cells are dont_touch against the flow's repairs, and stay so
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held_cells [$inst getName] 1
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [net_label $current]}]
  if {$current_name ne $old} {
    error "connection table: $first is on $current_name, not on $old"
  }
  set target [find_net $new]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $new]
  }
  foreach net [list $current $target] {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set held_nets [$net getName] 1
    }
  }
  if {$current ne "NULL"} {
    $iterm disconnect
    dict set touched [net_label $current] 1
  }
  $iterm connect $target
  dict set touched $new 1
  incr rows
}
close $handle

# Every touched net has one driver and a load; a tie net may lose them all
set report_lines [list "connection rows $rows, renames $renames, touched nets [dict size $touched]"]
set touched_nets {}
dict for {name value} $touched {
  set net [find_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers > 1} {
    error "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    if {$drivers == 1 && ![string match spare_*_hi $name] && ![string match spare_*_lo $name]} {
      error "net $name drives nothing"
    }
  } elseif {$drivers == 0} {
    error "net $name has no driver"
  }
  lappend touched_nets $net
}
set out [open $build_dir/reports/touched_nets.txt w]
foreach net $touched_nets {
  puts $out [$net getName]
}
close $out

# Touched nets are routed again, not held
foreach name [dict keys $held_names] {
  if {[dict exists $touched [string map {\\[ [ \\] ]} $name]]} {
    dict unset held_names $name
  }
}
set held_trunks 0
set held_paths 0
dict for {name kind} $held_names {
  if {$kind eq "trunk"} {
    incr held_trunks
  } else {
    incr held_paths
  }
}

# The touched nets lose their wires and are routed again
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
keep_nets_on_layers -layers [lindex $signal_layers 0]-$eco_top_layer [get_nets [lmap net $touched_nets {$net getName}]]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

set kept [keep_copies $held_names]
hold_nets $kept
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -droute_end_iter 64
release_nets $kept

dict for {name value} $held_cells {
  [$block findInst $name] setDoNotTouch 1
}

# No cell may be added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed "changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "cells [llength [$block getInsts]] against [dict size $start_cells]"
}
if {[llength $changed]} {
  error "the ECO changed cells: [lrange $changed 0 9]"
}

# The chains keep their flops and order, traced through the renamed net
set chains [chain_table]
set handle [open [file dirname $::env(ECO_START)]/reports/scan_chains.txt]
set start_chains [string trim [read $handle]]
close $handle
if {$chains ne $start_chains} {
  error "the scan chains differ from the start's"
}
set out [open $build_dir/reports/scan_chains.txt w]
puts $out $chains
close $out

set violations [llength [check_route $build_dir/reports/route_drc_final.rpt]]
set antennas [check_antennas -report_file $build_dir/reports/antenna.rpt]
extract_parasitics -ext_model_file [routed_rules_file]
set after [slack_lines $repair_corners]

lappend report_lines "held nets: clock trunks $held_trunks, nets of the $eco_held_paths worst setup and hold paths $held_paths" \
  "" "on the start's wires" {*}$before "" "after the ECO" {*}$after "" \
  "router violations $violations" "antenna violations $antennas"
stage_report eco2 [join $report_lines \n]
if {$violations} {
  error "the ECO's route has $violations violations"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
