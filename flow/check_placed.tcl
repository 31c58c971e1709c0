# Landing checks on the globally placed and stitched partition: constraints
# that match nothing, unconstrained endpoints, illegal macros, asynchronous
# resets and unconnected supply pins

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {what} {
  puts "FAIL $what"
  incr ::failures
}

# Planted faults, only for the check's own test
if {[info exists ::env(CHECK_FAULT)]} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  switch $::env(CHECK_FAULT) {
    macro {
      lassign [[lindex $srams 0] getLocation] x y
      [lindex $srams 1] setPlacementStatus PLACED
      [lindex $srams 1] setLocation $x $y
    }
    async_reset {
      set reset_net [[$block findBTerm rst_core_n] getNet]
      foreach inst [$block getInsts] {
        set pin [$inst findITerm RESET_B]
        if {$pin ne "NULL" && $pin ne ""} {
          $pin disconnect
          $pin connect $reset_net
          break
        }
      }
    }
    supply {
      foreach iterm [[lindex [$block getInsts] end] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          $iterm disconnect
        }
      }
    }
  }
}

# Constraints. A name that matches nothing is a warning of the timer, which
# the make rule turns into a failure.
read_constraints
puts "--- check_setup"
check_setup -verbose -unconstrained_endpoints

# Macros: placed and fixed, inside the die, on the manufacturing grid, in a
# legal orientation and clear of each other. The SRAMs sit flush with the
# outer edges, outside the rows.
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# Asynchronous set and reset pins held inactive by tie-high cells, so that
# every reset is an ordinary timed path through a D input
set async_pins 0
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SET_B} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    incr async_pins
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL" && $net ne ""} {
      set drivers 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          incr drivers
          if {[[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            set tied 1
          }
        }
      }
      if {$drivers != 1 || [llength [$net getBTerms]] > 0} {
        set tied 0
      }
    }
    if {!$tied} {
      fail "[$inst getName]/$pin_name is not tied inactive"
    }
  }
}
puts "checked $async_pins asynchronous set and reset pins"

# Supplies: every supply pin of every instance on a net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "checked $supply_pins supply pins"

# The grid itself is held together by check_power_grid in the power stage;
# cells of a global placement are not on their rows yet.

if {$failures > 0} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED"
