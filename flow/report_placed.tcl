# Placed timing at the slow corner, utilization and cell counts

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place
read_constraints

set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instance_of {pin} {
  set inst [get_property $pin instance]
  return [expr {$inst eq "" ? "" : [get_full_name $inst]}]
}

# Setup slack by path group, every endpoint once
array set worst {}
array set total {}
array set failing {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $ends {
  set group [$path_end path_group_name]
  set slack [expr {[$path_end slack] * 1e9}]
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
  }
  if {![info exists total($group)]} {
    set total($group) 0.0
    set failing($group) 0
  }
  if {$slack < 0} {
    set total($group) [expr {$total($group) + $slack}]
    incr failing($group)
  }
}

set lines {}
lappend lines [format "%-14s %9s %11s %9s" group wns_ns tns_ns failing]
foreach group [lsort [array names worst]] {
  lappend lines [format "%-14s %9.3f %11.3f %9d" $group $worst($group) $total($group) $failing($group)]
}

# Worst paths: start, end and logic depth
lappend lines "" "worst paths"
foreach group [lsort [array names worst]] {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1]
  foreach path_end $paths {
    set start_pin [[[$path_end path] start_path] pin]
    set start     [get_full_name $start_pin]
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [instance_of $pin]
      if {$inst ne "" && $inst ni $cells} {
        lappend cells $inst
      }
      if {[get_full_name $pin] eq $start} {
        break
      }
    }
    set end [get_full_name [$path_end pin]]
    lappend lines [format "%-14s %8.3f depth %3d from %s to %s" $group [expr {[$path_end slack] * 1e9}] \
      [expr {max(0, [llength $cells] - 2)}] $start $end]
  }
}

# Worst slack at the endpoints of the settings' watched units, where a level
# names them
if {[info exists placed_watch]} {
  lappend lines "" "watched endpoints"
  foreach {label pattern} $placed_watch {
    set worst_slack ""
    set worst_end ""
    set count 0
    foreach path_end $ends {
      set end [get_full_name [$path_end pin]]
      if {![string match $pattern $end]} {
        continue
      }
      incr count
      set slack [expr {[$path_end slack] * 1e9}]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_end $end
      }
    }
    if {$count == 0} {
      error "no endpoint matches $pattern"
    }
    lappend lines [format "%-14s %8.3f of %5d endpoints, worst %s" $label $worst_slack $count $worst_end]
  }
}

# Utilization: standard cells over the core less the macros and their halos
set cell_area 0.0
set counts(cells) 0
set counts(flops) 0
set counts(scan_flops) 0
set counts(clock_gates) 0
set counts(buffers) 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [blocked_area $inst $macro_halo_x $macro_halo_y]}]
    continue
  }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr counts(cells)
  switch -glob $name {
    sg13g2_sdf*     { incr counts(flops); incr counts(scan_flops) }
    sg13g2_df*      { incr counts(flops) }
    sg13g2_slgcp_*  { incr counts(clock_gates) }
    sg13g2_buf_*    -
    sg13g2_inv_*    { incr counts(buffers) }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

lappend lines "" [format "core %.0f um2, macros with halos %.0f um2, cell area %.0f um2, utilization %.3f" \
  $core_area $macro_area $cell_area $utilization]
foreach key {cells flops scan_flops clock_gates buffers} {
  lappend lines [format "%-12s %7d" $key $counts($key)]
}

lappend lines "" "design rules"
sta::with_output_to_variable rules {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend lines $rules

# Congestion of a first global route, judged before any detailed routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -critical_nets_percentage 0 -congestion_report_file $build_dir/reports/congestion.rpt
set congested 0
if {[file exists $build_dir/reports/congestion.rpt]} {
  set report [open $build_dir/reports/congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
lappend lines "" "global route: $congested congested places, see congestion.rpt"

stage_report placed_timing [join $lines \n]

set summary [open $build_dir/reports/placed_summary.txt w]
foreach group [lsort [array names worst]] {
  puts $summary [format "wns_ns.%s %.3f" $group $worst($group)]
  puts $summary [format "tns_ns.%s %.3f" $group $total($group)]
}
puts $summary [format "utilization %.4f" $utilization]
puts $summary "congested_places $congested"
foreach key {cells flops scan_flops clock_gates buffers} {
  puts $summary "$key $counts($key)"
}
close $summary
