# Cell groups and scan shift power of a routed level at the typical corner

set check_name power
source [file join [file dirname [info script]] check_common.tcl]

set level [check_env CHECK_LEVEL]
set power_dir [check_env CHECK_POWER_DIR]
set shift_toggles 0.5

check_guard inputs {
  if {$level ni {track top}} {
    error "CHECK_LEVEL must be track or top"
  }
  if {$power_dir eq ""} {
    error "CHECK_POWER_DIR names no folder"
  }
  file mkdir $power_dir
  read_kit_lefs
  # The partitions are read as black boxes. Their views launch every output
  # through a clock-to-output arc, across which the tool carries no activity,
  # so an activity set on those outputs would be lost.
  set ::env(CHECK_PARTITION_VIEWS) ""
  read_kit_liberty typ
  read_def [check_file [check_env CHECK_DEF]]
  read_spef [check_file [check_env CHECK_SPEF]]
  set ::clock_tree_built 1
  set_sdc_mode shift
  read_check_sdc
  set_propagated_clock [all_clocks]
}

# The constraints leave scan_en free in shift so that timing sees both values.
# Here it is held asserted for the whole shift.
set_case_analysis 1 [get_ports scan_en]

set block [ord::get_db_block]
set summary [open $power_dir/summary.txt w]
puts $summary "level $level"
puts $summary "design [$block getName]"

# Partitions: every block of the layout but the SRAMs
set partitions {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
      lappend partitions [$master getName]
    }
  }
}
foreach partition $partitions {
  puts $summary "partition $partition"
}

# Files read
foreach lef [list sg13g2_tech sg13g2_stdcell {*}$kit_srams] {
  puts $summary "read $platform_dir/lef/$lef.lef"
}
foreach path [concat [check_env CHECK_LEFS] [lmap lib [get_libs *] {get_property $lib filename}]] {
  puts $summary "read [file normalize $path]"
}
foreach path [list [check_env CHECK_DEF] [check_env CHECK_SPEF] {*}[check_env CHECK_SDC] build/constraints/longlife.sdc] {
  puts $summary "read [file normalize [file join $check_root $path]]"
}

# Clock ports: every clock source of the constraints
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
foreach port $clock_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    check_fail "clock source $port is not a port of the layout"
  }
  puts $summary "clock_port $port"
}

# Clock network: from the clock ports through buffers, inverters and clock gates
proc passes_clock {master} {
  if {[string match sg13g2_*lgcp* $master]} {
    return 1
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

set queue [lmap port $clock_ports {[$block findBTerm $port] getNet}]
set clock_nets [dict create]
set clock_cells [dict create]
set clock_ends [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![passes_clock $master]} {
      dict incr clock_ends "$master [[$iterm getMTerm] getName]"
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts $summary "clock_nets [dict size $clock_nets]"

dict for {end count} $clock_ends {
  puts $summary "clock_end $end $count"
}

# Registers: every flop and latch of the Liberty, clock gates aside
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}

proc cell_group {name master} {
  set cell [$master getName]
  if {[dict exists $::clock_cells $name]} {
    return clock
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    error "clock gate $name ($cell) is not on a clock network from [join $::clock_ports {, }]"
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  if {$cell in $::partitions} {
    return partition
  }
  if {[dict exists $::registers $name]} {
    return register
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)} $cell]} {
    return excluded
  }
  set liberty [sta::find_liberty_cell $cell]
  if {$liberty eq "" || $liberty eq "NULL" || [$master isBlock]} {
    error "cannot classify $name: $cell is no kit cell with a typical Liberty view"
  }
  return combinational
}

set groups [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  check_guard classify {
    dict set groups $inst [cell_group $name [$db_inst getMaster]]
  }
}

# Shift activity: random scan data, so every register output and every scan
# input toggles in half the cycles. The partitions' outputs come straight from
# their registers and toggle alike. The other inputs are held by the tester.
set random_pins {}
set partition_outputs 0
dict for {inst group} $groups {
  if {$group in {register partition}} {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    lappend random_pins {*}$outputs
    if {$group eq "partition"} {
      incr partition_outputs [llength $outputs]
    }
  }
}
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs] == 0} {
  check_fail "the level has no scan_in port"
}
set_power_activity -pins $random_pins -activity $shift_toggles -duty 0.5
set_power_activity -input_ports $scan_inputs -activity $shift_toggles -duty 0.5
set held 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match scan_in* $name]} {
    continue
  }
  if {$name in {scan_en test_mode}} {
    sta::set_power_input_port_activity $port 0.0 1.0
    continue
  }
  sta::set_power_input_port_activity $port 0.0 0.5
  incr held
}

# Tie cells are constants. The tool would give their outputs the default
# input activity, since their outputs depend on no input.
set ties 0
dict for {inst group} $groups {
  set cell [get_property $inst ref_name]
  if {$cell in {sg13g2_tiehi sg13g2_tielo}} {
    set value [expr {$cell eq "sg13g2_tiehi" ? 1.0 : 0.0}]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      sta::set_power_pin_activity $pin 0.0 $value
    }
    incr ties
  }
}

# Clock gates: the tool runs a gated clock at the rate its enable allows and
# leaves the test enable out. In shift scan_en holds every test enable high,
# so those gates pass the full clock, two transitions per cycle.
set clock_gates 0
set open_gates 0
dict for {inst group} $groups {
  if {![string match sg13g2_*lgcp* [get_property $inst ref_name]]} {
    continue
  }
  incr clock_gates
  set test_enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name == SCE"]
  if {[llength $test_enable] && [sta::pin_sim_logic_value $test_enable] eq "1"} {
    set_power_activity -pins [get_pins -of_objects $inst -filter "direction == output"] -activity 2.0 -duty 0.5
    incr open_gates
  }
}
puts $summary "clock_gates $clock_gates"
puts $summary "open_clock_gates $open_gates"
puts $summary "random_pins [llength $random_pins]"
puts $summary "partition_outputs $partition_outputs"
puts $summary "tie_cells $ties"
puts $summary "scan_inputs [llength $scan_inputs]"
puts $summary "held_inputs $held"

# Shift power of every cell, in the sign-off table's columns with the group added
set scene [sta::cmd_scene]
set table [open $power_dir/shift.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
dict for {inst group} $groups {
  set db_inst [sta::sta_to_db_inst $inst]
  set power [sta::instance_power $inst $scene]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list [string map {\\ {}} [$db_inst getName]] [[$db_inst getMaster] getName] $group {*}$power] \t]
}
close $table
puts $summary "shift_total_w $total"

# Where the activity came from, over every signal pin
set origins [dict create]
set sram_outputs_unknown 0
foreach inst [dict keys $groups] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "unknown" && [dict get $groups $inst] eq "sram" && [get_property $pin direction] eq "output"} {
      incr sram_outputs_unknown
    }
  }
}
dict for {origin count} $origins {
  puts $summary "activity_origin $origin $count"
}
puts $summary "sram_outputs_without_activity $sram_outputs_unknown"

# SRAM enables, whose duty sets how often the SRAMs are accessed in shift
dict for {inst group} $groups {
  set enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name == A_MEN"]
  if {$group eq "sram" && [llength $enable]} {
    puts $summary "sram_enable_duty [string map {\\ {}} [get_full_name $inst]] [lindex [get_property $enable activity] 1]"
  }
}

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  check_fail "no parasitic annotation summary"
}
puts $summary "unannotated_drivers $unannotated"
close $summary

report_power
puts "PASS power: [dict size $groups] cells, shift total [format %.3f [expr {$total * 1e3}]] mW"
