# Partition utilization, and plain channel widths at the top
# Usage: CHECK_LEVEL=track|top CHECK_DEF=FILE [CHECK_LEFS="FILE ..."] openroad -exit scripts/check_partitions.tcl

set check_name partitions
source [file join [file dirname [info script]] check_common.tcl]

# The floorplan sizes the core for 52% from the netlist's area with 6% growth
# for repair; the clock tree and hold buffers add more, so the band is 3
# points either way.
set utilization_target 0.52
set utilization_band   0.03
set sram_halo          10.08
set channel_limit      60.0

set level [check_env CHECK_LEVEL]
check_guard inputs {
  if {$level ni {track top}} {
    error "CHECK_LEVEL must be track or top"
  }
  read_kit_lefs
  read_def [check_file [check_env CHECK_DEF]]
  apply_check_edit
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Fill, decap and tap cells stay out of the cell area
proc counted {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]}]
}

# Partition: cells over the core less the SRAMs and their halos
if {$level eq "track"} {
  set cell_area 0.0
  set cells 0
  set scan_flops 0
  set blocked 0.0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [expr {$sram_halo * $dbu}]
      set dx [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
      set dy [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
      set blocked [expr {$blocked + max(0, $dx) * max(0, $dy) / double($dbu * $dbu)}]
      continue
    }
    if {![counted $master]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$cells == 0} {
    check_fail "no standard cells in [check_env CHECK_DEF]"
  }
  set utilization [expr {$cell_area / ($core_area - $blocked)}]
  puts [format "core %.0f um2, SRAMs with halos %.0f um2, %d cells (%d scan flops) of %.0f um2" \
    $core_area $blocked $cells $scan_flops $cell_area]
  puts [format "utilization %.4f, target %.2f within %.2f" $utilization $utilization_target $utilization_band]
  check_verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "partition utilization %.1f%%" [expr {100 * $utilization}]]
}

# Top: gaps between the partition rows, and the clear gap from each
# partition's inner edge to the nearest cell or SRAM of the column
set partitions {}
set column {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partitions $inst
  } elseif {[counted $master]} {
    lappend column $inst
  }
}
if {[llength $partitions] != 4} {
  check_fail "expected four partitions, found [llength $partitions]"
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

set channels {}
foreach inst $partitions {
  set box [$inst getBBox]
  set west_side [expr {[$box xMax] < $middle}]
  set nearest ""
  foreach other $column {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$west_side ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 0])} {
      set nearest [list $gap [$other getName]]
    }
  }
  if {$nearest eq ""} {
    check_fail "nothing of the column faces [$inst getName]"
  }
  lappend channels [list "[$inst getName] to column" [um [lindex $nearest 0]] "nearest [lindex $nearest 1]"]
}

foreach inst $partitions {
  set box [$inst getBBox]
  foreach other $partitions {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] < [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    lappend channels [list "[$inst getName] to [$other getName]" [um [expr {[$other_box yMin] - [$box yMax]}]] rows]
  }
}

set wide 0
foreach channel $channels {
  lassign $channel name width note
  puts [format "channel %-24s %8.2f um  %s" $name $width $note]
  if {$width > $channel_limit} {
    incr wide
  }
}
check_verdict [expr {$wide == 0}] "[llength $channels] channels, $wide wider than $channel_limit um"
