# Sessions with several corners, for repair and reports after the clock tree

# The hardened partition's views carry the corner in their names
proc read_liberty_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign $::corner_libraries($corner) cells srams
    read_liberty -corner $corner $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram $::sram_masters {
      read_liberty -corner $corner $::kit_ref/sg13g2_sram/lib/${sram}_$srams.lib
    }
    foreach lib $::env(FLOW_EXTRA_LIBS) {
      read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $lib]
    }
  }
}

proc load_stage_corners {name corners} {
  read_liberty_corners $corners
  read_db $::build_dir/$name.odb
}

# Worst and total slack of every corner, as report lines
proc slack_lines {corners} {
  set lines {}
  lappend lines [format "%-6s %9s %11s %9s %11s" corner setup_ns setup_tns hold_ns hold_tns]
  foreach corner $corners {
    lappend lines [format "%-6s %9.3f %11.3f %9.3f %11.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $lines
}

# Clock trunks, by the routing rule that the clock tree stage gave them
proc trunk_rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

# Hold repair pads an endpoint's data pin for its worst hold path, and the
# pad then delays every other path into that pin as well. Each delay cell on
# a path short of setup is swapped for the next smaller delay while every
# hold path through it keeps the floor.
proc trim_hold_pads {setup_limit hold_floor} {
  set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set pads {}
  foreach end [find_timing_paths -path_delay max -slack_max $setup_limit -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst ref_name] in [lrange $ladder 0 2] && [get_full_name $inst] ni $pads} {
        lappend pads [get_full_name $inst]
      }
    }
  }
  set trimmed 0
  foreach name $pads {
    set inst [get_cells $name]
    set output [get_pins $name/X]
    set master [get_property $inst ref_name]
    set original $master
    foreach smaller [lrange $ladder [expr {[lsearch $ladder $master] + 1}] end] {
      replace_cell $inst $smaller
      if {[get_property $output slack_min] < $hold_floor} {
        replace_cell $inst $master
        break
      }
      set master $smaller
    }
    if {$master ne [get_property $inst ref_name]} {
      error "$name left as [get_property $inst ref_name]"
    }
    if {$master ne $original} {
      incr trimmed
    }
  }
  return [list [llength $pads] $trimmed]
}
