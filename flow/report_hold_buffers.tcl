# Hold buffers of a routed level by the endpoint that each protects

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
read_corner_liberty fast
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
use_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# Class of a hold path: one that starts or ends at a port, one into an SRAM
# input, one into a flop's scan input, or other
proc path_class {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [get_property [get_property $path startpoint] is_port]} {
    return port
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    return scan
  }
  return other
}

# Each buffer counts for the worst hold path through it, at the fast corner,
# where hold binds
array set count {port 0 sram 0 scan 0 other 0}
array set slack {}
set buffers 0
foreach inst [get_cells hold*] {
  incr buffers
  set path [find_timing_paths -path_delay min -through [get_pins -of_objects $inst -filter "direction == input"]]
  if {$path eq ""} {
    incr count(other)
    continue
  }
  set class [path_class $path]
  incr count($class)
  set value [get_property $path slack]
  if {![info exists slack($class)] || $value < $slack($class)} {
    set slack($class) $value
  }
}

set lines [list "hold buffers $buffers in $stage, by the endpoint of the worst hold path through each (fast corner)"]
foreach {class label} {scan "scan Q to SI" sram "SRAM inputs" port "ports" other "other endpoints"} {
  set worst [expr {[info exists slack($class)] ? [format %.3f $slack($class)] : "n/a"}]
  lappend lines [format "%-16s %5d  worst hold slack through them %s ns" $label $count($class) $worst]
}
stage_report hold_buffers_$stage [join $lines \n]
