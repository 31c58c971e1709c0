# Floorplan and scan check of a placed level against the specification's targets
# Usage: CHECK_LEVEL=track|top CHECK_DEF=FILE [CHECK_SETTINGS=FILE] [CHECK_LEFS="FILE ..."] openroad -exit scripts/check_floorplan.tcl

set level    $::env(CHECK_LEVEL)
set root     [file normalize [file join [file dirname [info script]] ..]]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root/flow/$level/settings.tcl"}]
set lef_dir  [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]/lef

# Targets of the specification
set target(utilization)       0.52
set target(utilization_band)  0.03
set target(chain_limit)       250
set target(track_x)           0.48
set target(track_y)           0.42
set target(row_height)        3.78
set target(row_gap)           59.64
set target(max_channel)       60.0
set target(track_top_layer)   Metal5
set target(top_top_layer)     TopMetal1
set target(gate_master)       sg13g2_slgcp_1
set target(test_ports)        {scan_en test_mode}
set target(first_stages)      {first_stage stages[0]}

set failures 0
proc verdict {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

proc guarded {item script} {
  if {[catch {uplevel 1 $script} message]} {
    verdict $item 0 "could not be judged: $message"
  }
}

# Inputs
source $settings
foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $lef_dir/$lef.lef
}
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Flow settings against the targets
guarded settings {
  set top_layer [lindex $signal_layers end]
  set wanted    [expr {$level eq "track" ? $target(track_top_layer) : $target(top_top_layer)}]
  verdict routing_layers [expr {$top_layer eq $wanted}] "top signal layer $top_layer, wanted $wanted"
  verdict chain_limit_setting [expr {$scan_chain_limit <= $target(chain_limit)}] "chains of at most $scan_chain_limit flops"
  verdict track_pitch_setting [expr {abs($track_pitch_x - $target(track_x)) < 1e-9 && abs($track_pitch_y - $target(track_y)) < 1e-9}] \
    "tracks $track_pitch_x x $track_pitch_y"
  if {$level eq "track"} {
    verdict utilization_setting [expr {abs($utilization_target - $target(utilization)) < 1e-9}] "target $utilization_target"
  }
}

# Outline against the one the grade fixes, where it fixes one
guarded fixed_outline {
  set fixed [expr {$level eq "track" ? "partition_outline" : "die_outline"}]
  if {[info exists $fixed]} {
    lassign [set $fixed] fixed_width fixed_height
    set width  [um [$die dx]]
    set height [um [$die dy]]
    verdict fixed_outline [expr {abs($width - $fixed_width) < 1e-6 && abs($height - $fixed_height) < 1e-6}] \
      [format "%.2f x %.2f um, fixed %.2f x %.2f um" $width $height $fixed_width $fixed_height]
  }
}

# Macros and their keep-outs
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]] && ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

proc expect_orientation {pattern orient} {
  set found 0
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      incr found
      verdict orientation [expr {[$inst getOrient] eq $orient}] "[$inst getName] [$inst getOrient], wanted $orient"
    }
  }
  if {$found == 0} {
    verdict orientation 0 "no macro matches $pattern"
  }
}

guarded keep_outs {
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $macro_halo_x * $dbu}]
    set yl [expr {[$box yMin] - $macro_halo_y * $dbu}]
    set xh [expr {[$box xMax] + $macro_halo_x * $dbu}]
    set yh [expr {[$box yMax] + $macro_halo_y * $dbu}]
    foreach cell $cells {
      set cbox [$cell getBBox]
      if {[$cbox xMax] > $xl && [$cbox xMin] < $xh && [$cbox yMax] > $yl && [$cbox yMin] < $yh} {
        incr intruders
      }
    }
  }
  verdict keep_outs [expr {[llength $macros] > 0 && $intruders == 0}] \
    "[llength $macros] macros, $intruders cells inside a keep-out of $macro_halo_x x $macro_halo_y um"
}

# Level outline, orientations and origins
if {$level eq "track"} {
  guarded outline {
    set width  [um [$die dx]]
    set height [um [$die dy]]
    verdict outline [expr {[on_grid $width $target(track_x)] && [on_grid $height $target(row_height)]}] \
      [format "%.2f x %.2f um, whole tracks of %.2f and rows of %.2f" $width $height $target(track_x) $target(row_height)]
  }
  guarded orientation {
    expect_orientation $reference_sram R0
    expect_orientation $search_sram MX
    foreach {pattern edge} [list $reference_sram north $search_sram south] {
      foreach inst $macros {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        set box [$inst getBBox]
        set flush [expr {[$box xMin] == [$die xMin] && ($edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin])}]
        verdict macro_edge $flush "[$inst getName] flush with the west and $edge edges"
      }
    }
  }
  guarded utilization {
    set area 0.0
    foreach cell $cells {
      set master [$cell getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set blocked 0.0
    set core [$block getCoreArea]
    foreach inst $macros {
      set box [$inst getBBox]
      set dx [expr {min([$box xMax] + $macro_halo_x * $dbu, [$core xMax]) - max([$box xMin] - $macro_halo_x * $dbu, [$core xMin])}]
      set dy [expr {min([$box yMax] + $macro_halo_y * $dbu, [$core yMax]) - max([$box yMin] - $macro_halo_y * $dbu, [$core yMin])}]
      set blocked [expr {$blocked + [um [expr {max(0, $dx)}]] * [um [expr {max(0, $dy)}]]}]
    }
    set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
    set utilization [expr {$area / $free}]
    verdict utilization [expr {abs($utilization - $target(utilization)) <= $target(utilization_band)}] \
      [format "%.3f of %.0f um2, target %.2f +- %.2f" $utilization $free $target(utilization) $target(utilization_band)]
  }
} else {
  guarded orientation {
    foreach {name orient} {u_track0 R0 u_track1 MY u_track2 MX u_track3 R180} {
      expect_orientation $name $orient
    }
    # Column banks face the corridor: R0 north of the die centre, MX south of it
    set centre [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach inst $macros {
      if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $centre ? "R0" : "MX"}]
      verdict orientation [expr {[$inst getOrient] eq $wanted}] "[$inst getName] [$inst getOrient], wanted $wanted"
    }
  }
  guarded partition_origins {
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $partition} {
        continue
      }
      set box [$inst getBBox]
      set x [um [$box xMin]]
      set y [um [$box yMin]]
      verdict partition_origin [expr {[on_grid $x $target(track_x)] && [on_grid $y $target(track_y)]}] \
        [format "%s at %.3f %.3f on the %.2f x %.2f grid" [$inst getName] $x $y $target(track_x) $target(track_y)]
    }
  }
  guarded channels {
    set north [[$block findInst u_track0] getBBox]
    set south [[$block findInst u_track2] getBBox]
    set gap [um [expr {[$north yMin] - [$south yMax]}]]
    verdict row_gap [expr {abs($gap - $target(row_gap)) < 0.001}] [format "%.3f um between the partition rows" $gap]
    verdict column_channel [expr {$column_gap <= $target(max_channel)}] "$column_gap um between partitions and column"
  }
}

# Pins by prefix: edge and layer
guarded pin_sides {
  set wrong {}
  set checked 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set edge ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    set pins [$port getBPins]
    if {$edge eq "" || [llength $pins] == 0} {
      lappend wrong "$name unplaced or without a side"
      continue
    }
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $edge {
          north { set ok [expr {[$box yMax] == [$die yMax]}] }
          south { set ok [expr {[$box yMin] == [$die yMin]}] }
          east  { set ok [expr {[$box xMax] == [$die xMax]}] }
          west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        }
        if {!$ok || [lsearch -exact [dict get $pin_layers_by_side $edge] $layer] < 0} {
          lappend wrong "$name on $layer, wanted $edge"
        }
      }
    }
    incr checked
  }
  verdict pin_sides [expr {$checked > 0 && [llength $wrong] == 0}] "$checked ports, [llength $wrong] misplaced [lrange $wrong 0 4]"
  set clock [$block findBTerm $clock_port]
  set clock_layers {}
  foreach bpin [$clock getBPins] {
    foreach box [$bpin getBoxes] {
      lappend clock_layers [[$box getTechLayer] getName]
    }
  }
  verdict clock_pin_layer [expr {[lsort -unique $clock_layers] eq $clock_pin_layer}] "$clock_port on $clock_layers"
}

# Scan chains traced from each scan_in port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Buffers and delay cells pass a signal unchanged
proc is_buffer {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Port behind a pin, through buffers, inverter pairs and, for clock pins,
# clock gates; empty where logic or an odd number of inverters lies between
proc trace_back {net pin} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [expr {$inverted ? "" : [$port getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Pins and ports that a net reaches through buffers and inverter pairs
proc forward_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach port [$net getBTerms] {
      if {!$inverted} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] || [string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm [expr {[is_buffer $master] ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
        }
      } elseif {!$inverted} {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

proc is_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach stage $::target(first_stages) {
    if {[string first $stage $name] >= 0} {
      return 1
    }
  }
  return 0
}

guarded scan_chains {
  set on_chain {}
  set bad {}
  set longest 0
  set planned {}
  foreach {clock count} $scan_chain_clocks {
    lappend planned {*}[lrepeat $count $clock]
  }
  for {set index $scan_chain_offset} {$index < $scan_chain_offset + $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend bad "scan_in\[$index\] unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set ends_on_port 0
    while {$length <= $target(chain_limit) * 4} {
      set next ""
      foreach load [forward_loads $net] {
        lassign $load kind object
        if {$kind eq "port" && $object eq "scan_out\[$index\]"} {
          set ends_on_port 1
        } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
          set next [$object getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      incr length
      lappend on_chain [$next getName]
      lappend clocks [trace_back [[$next findITerm CLK] getNet] CLK]
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set longest [expr {max($longest, $length)}]
    set clocks [lsort -unique $clocks]
    set wanted [lindex $planned [expr {$index - $scan_chain_offset}]]
    if {$length == 0 || $length > $target(chain_limit) || $clocks ne [list $wanted] || !$ends_on_port} {
      lappend bad "chain $index: $length flops, clocks $clocks for $wanted, ends on its port $ends_on_port, last [expr {$last eq "" ? "none" : [$last getName]}]"
    } elseif {[is_first_stage $last]} {
      lappend bad "chain $index ends on synchronizer first stage [$last getName]"
    }
  }
  set scan_flops 0
  foreach cell $cells {
    if {[$cell findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  set stray [expr {$scan_flops - [llength [lsort -unique $on_chain]]}]
  verdict scan_chains [expr {[llength $bad] == 0 && $stray == 0 && $scan_flops > 0}] \
    "$scan_chains chains, longest $longest of $target(chain_limit), $scan_flops scan flops, $stray off every chain [lrange $bad 0 3]"
}

# Ports in the logic cone of a net; "other" stands for a register, a tie or
# a cone too deep to be test control
proc cone_ports {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return other
  }
  set ports {}
  foreach port [$net getBTerms] {
    lappend ports [$port getName]
  }
  if {[llength $ports]} {
    return $ports
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return other
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return other
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ports {*}[cone_ports [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $ports]
}

proc driven_by_test_ports {net ports} {
  set cone [cone_ports $net]
  if {![llength $cone]} {
    return 0
  }
  foreach port $cone {
    if {$port ni $ports} {
      return 0
    }
  }
  return 1
}

guarded clock_gates {
  set gates 0
  set loose {}
  foreach cell $cells {
    if {[[$cell getMaster] getName] ne $target(gate_master)} {
      continue
    }
    incr gates
    if {![driven_by_test_ports [[$cell findITerm SCE] getNet] $target(test_ports)]} {
      lappend loose [$cell getName]
    }
  }
  verdict clock_gates [expr {[llength $loose] == 0}] "$gates gates, [llength $loose] without scan_en or test_mode [lrange $loose 0 3]"
}

puts [format "%d failed" $failures]
exit [expr {$failures ? 1 : 0}]
