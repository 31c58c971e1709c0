# Clock tree of a level at one corner: insertion delay and skew at the
# register clock pins, by the clock gate that each pin sits behind, and the
# SRAM clock pins against the registers' mean
#
# FLOW_STAGE names the saved stage (default final); FLOW_CORNER the corner
# (default slow). Wires are extracted as the flow's repair on routed wires
# reads them once the stage is routed, and estimated from placement before.
# The report goes to reports/clock_tree_STAGE_CORNER.txt.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_trunks.tcl
set stage  [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
read_corner_liberty $corner
foreach lib $::env(FLOW_EXTRA_LIBS) {
  read_liberty [string map [list _slow.lib _$corner.lib] $lib]
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
if {$stage in {9_detail_route final}} {
  use_extraction_rules [routed_rules_file]
  extract_parasitics -for_timing
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Rising arrival at a clock pin, midway between early and late
proc pin_arrival {name} {
  sta::with_output_to_variable text {report_arrival -digits 6 $name}
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

# The clock gate that a clock pin sits behind, and the number of buffers and
# inverters between the pin and that gate or the clock port
proc gate_of {iterm} {
  set depth 0
  while {1} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list ungated $depth]
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      return [list [$inst getName] $depth]
    }
    if {![is_clock_buffer $master]} {
      return [list ungated $depth]
    }
    incr depth
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list ungated $depth]
    }
  }
}

proc stats {values} {
  set n [llength $values]
  set sorted [lsort -real $values]
  set sum 0.0
  foreach v $values {
    set sum [expr {$sum + $v}]
  }
  return [list $n [lindex $sorted 0] [expr {$sum / $n}] [lindex $sorted end]]
}

array set group_arrivals {}
set all {}
set depths {}
set unreadable {}
set sram_pins {}
set gates 0
foreach net [clock_network $clock_ports] {
  lassign [clock_loads $net] trunk sinks
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[is_clock_gate $master]} {
      incr gates
      continue
    }
    if {![is_clock_sink $master]} {
      continue
    }
    set name [iterm_name $iterm]
    set arrival [pin_arrival $name]
    if {$arrival eq ""} {
      lappend unreadable $name
      continue
    }
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend sram_pins [list $name $arrival]
      continue
    }
    lassign [gate_of $iterm] gate depth
    lappend group_arrivals($gate) $arrival
    lappend all $arrival
    lappend depths $depth
  }
}
if {[llength $all] == 0} {
  error "no clock pin with a clock arrival"
}
if {[llength $unreadable]} {
  error "clock pins without a rising clock arrival: [lrange $unreadable 0 9]"
}

lassign [stats $all] count low mean high
lassign [stats $depths] - depth_low depth_mean depth_high
set lines {}
lappend lines "clock tree of $top_module, $stage, $corner corner, wires from $wires"
lappend lines [format "register clock pins %d, clock gates %d, SRAM clock pins %d" $count $gates [llength $sram_pins]]
lappend lines [format "insertion delay  min %.3f  mean %.3f  max %.3f ns" $low $mean $high]
lappend lines [format "skew (max - min) %.3f ns" [expr {$high - $low}]]
lappend lines [format "buffers and inverters from gate or port to pin: %d to %d, mean %.1f" $depth_low $depth_high $depth_mean]
foreach pin $sram_pins {
  lassign $pin name arrival
  lappend lines [format "SRAM %s at %.3f ns, %+.3f ns from the registers' mean" $name $arrival [expr {$arrival - $mean}]]
}

# Gated branches against each other: each branch's mean arrival, and the
# spread of those means
set means {}
set rows {}
set inner 0.0
foreach gate [lsort [array names group_arrivals]] {
  lassign [stats $group_arrivals($gate)] n g_low g_mean g_high
  lappend means $g_mean
  set inner [expr {max($inner, $g_high - $g_low)}]
  lappend rows [list $gate $n $g_low $g_mean $g_high]
}
lassign [stats $means] branches m_low - m_high
lappend lines [format "branches %d (gated and ungated), means from %.3f to %.3f ns: skew between branches %.3f ns" \
  $branches $m_low $m_high [expr {$m_high - $m_low}]]
lappend lines [format "largest skew within one branch %.3f ns" $inner]
lappend lines ""
lappend lines [format "%-60s %6s %8s %8s %8s" branch pins min mean max]
foreach row [lsort -real -index 3 $rows] {
  lassign $row gate n g_low g_mean g_high
  lappend lines [format "%-60s %6d %8.3f %8.3f %8.3f" $gate $n $g_low $g_mean $g_high]
}
stage_report clock_tree_${stage}_$corner [join $lines \n]
