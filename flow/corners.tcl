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
