# Standard-cell area of a saved stage against the synthesized netlist, by
# what the layout added or changed
#
# FLOW_STAGE names the stage (default final). Cells are counted as the
# partition check counts them: every cell but fill, decap, spacer and tap.
# Instances of the netlist that kept their name are either unchanged, or
# changed master (scan flops by the scan swap, the rest by sizing); new
# instances go by the name that the step which made them gives. The report
# goes to reports/area_STAGE.txt.

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The netlist's instances and their masters
set netlist [dict create]
set file [open $::env(FLOW_NETLIST)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_$][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> master name]} {
    if {$master in {module input output wire inout assign}} {
      continue
    }
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    dict set netlist $name $master
  }
}
close $file
if {[dict size $netlist] == 0} {
  error "no instance read from $::env(FLOW_NETLIST)"
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc counted {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]}]
}

# Kind of a cell that the netlist does not have, by the name its step gives
proc added_kind {name master} {
  switch -glob -- $name {
    hold*           { return "hold buffers" }
    clock_balance_* { return "clock branch balance buffers" }
    clkbuf_* - clkload* - clock_leaf_* - leaf_* - clk_* { return "clock tree cells" }
    input* - output* { return "port buffers" }
    ANTENNA* - *antenna* { return "antenna diodes" }
    rebuffer* - split* - wire* - max_cap* - max_length* - load_slew* - buffer* - gain* - rebuf* - fanout* {
      return "setup, slew and load repair buffers"
    }
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    return "tie cells"
  }
  if {[string match sg13g2_sdf* [$master getName]]} {
    return "scan flops swapped in"
  }
  if {[string match sg13g2_antenna* [$master getName]]} {
    return "antenna diodes"
  }
  return "other added cells"
}

array set area  {}
array set count {}
proc add {kind value} {
  if {![info exists ::area($kind)]} {
    set ::area($kind) 0.0
    set ::count($kind) 0
  }
  set ::area($kind) [expr {$::area($kind) + $value}]
  incr ::count($kind)
}

set masters [dict create]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    dict set masters [$cell getName] $cell
  }
}

set netlist_area 0.0
dict for {name master_name} $netlist {
  if {![dict exists $masters $master_name]} {
    error "netlist cell $master_name of $name has no LEF master"
  }
  set master [dict get $masters $master_name]
  if {[counted $master]} {
    set netlist_area [expr {$netlist_area + [master_area $master]}]
  }
}

set total 0.0
set kept {}
set other_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  # The database escapes brackets in names; the netlist does not
  set name  [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
  set value [master_area $master]
  set total [expr {$total + $value}]
  if {[dict exists $netlist $name]} {
    lappend kept $name
    set old [dict get $masters [dict get $netlist $name]]
    if {$old eq $master} {
      continue
    }
    set delta [expr {$value - [master_area $old]}]
    if {[string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_sdf* [$old getName]]} {
      add "scan flops (swap from plain flops)" $delta
    } elseif {$delta >= 0} {
      add "cells sized up" $delta
    } else {
      add "cells sized down" $delta
    }
  } else {
    set kind [added_kind $name $master]
    add $kind $value
    if {$kind eq "other added cells"} {
      lappend ::other_names "$name [$master getName]"
    }
  }
}

# Netlist cells that the layout removed
set kept_set [dict create]
foreach name $kept {
  dict set kept_set $name 1
}
dict for {name master_name} $netlist {
  if {![dict exists $kept_set $name]} {
    set master [dict get $masters $master_name]
    if {[counted $master]} {
      if {[string match sg13g2_dfrbp* [$master getName]] || [string match sg13g2_sdf* [$master getName]]} {
        add "plain flops swapped out" [expr {-[master_area $master]}]
      } else {
        add "netlist cells removed" [expr {-[master_area $master]}]
      }
    }
  }
}

set lines {}
lappend lines "standard-cell area of $top_module at $stage against $::env(FLOW_NETLIST)"
lappend lines [format "%-40s %8s %12s" "" cells "area (um2)"]
lappend lines [format "%-40s %8d %12.1f" "synthesized netlist" [dict size $netlist] $netlist_area]
set sum $netlist_area
foreach kind [lsort [array names area]] {
  lappend lines [format "%-40s %8d %+12.1f" $kind $count($kind) $area($kind)]
  set sum [expr {$sum + $area($kind)}]
}
lappend lines [format "%-40s %8s %12.1f" "layout at $stage" "" $total]
if {abs($sum - $total) > 0.5} {
  error [format "kinds add up to %.1f um2, the layout has %.1f um2" $sum $total]
}
stage_report area_$stage [join $lines \n]
puts "other added cells, first ten: [lrange $other_names 0 9]"
