# Scan flop swap and clock-gate test enables, by odb before placement

source [file join [file dirname [info script]] common.tcl]
load_stage 2_power

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {name} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}
set scan_enable [port_net $scan_enable_port]

# Flops to their scan twins. The twin has two more pins, so odb cannot swap
# the master in place: the flop is rebuilt under its own name and wired alike.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates: test enable from scan_en or test_mode, or logic of those two
# alone (scan_en | test_mode); any other test enable is moved to scan_en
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
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SCE]
  if {![driven_by_test_ports [$test_enable getNet] [list $scan_enable_port $test_mode_port]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}

connect_supplies
stage_report scan_swap "scan flops $swapped\nclock gates $gates, test enable connected to $scan_enable_port on $rewired"
save_stage 3_scan_swap
