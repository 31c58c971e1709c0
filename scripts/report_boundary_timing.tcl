# Worst slack through the partitions' ports, timed through the partition's view or flat
# Usage: CHECK_TOP_NETLIST=FILE CHECK_TOP_SPEF=FILE CHECK_SDC=FILE CHECK_MODE=func|shift|flow
#        CHECK_CORNER=slow|fast CHECK_HIERARCHY=view|flat
#        view: CHECK_PARTITION_VIEWS=build/ste_track/ste_track   flat: CHECK_TRACK_NETLIST=FILE CHECK_TRACK_SPEF=FILE
#        $(PNR) -exit scripts/report_boundary_timing.tcl

set check_name boundary_timing
source [file join [file dirname [info script]] check_common.tcl]

set mode      [check_env CHECK_MODE]
set corner    [check_env CHECK_CORNER]
set hierarchy [check_env CHECK_HIERARCHY]
set partition [check_env CHECK_PARTITION ste_track]

check_guard inputs {
  if {$hierarchy ni {view flat}} {
    error "CHECK_HIERARCHY must be view or flat"
  }
  if {$hierarchy eq "flat"} {
    unset -nocomplain ::env(CHECK_PARTITION_VIEWS)
  }
  read_kit_liberty $corner
  if {$hierarchy eq "flat"} {
    read_verilog [check_file [check_env CHECK_TRACK_NETLIST]]
  }
  read_verilog [check_file [check_env CHECK_TOP_NETLIST]]
  link_design ste_top
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
  if {[llength $instances] != 4} {
    error "expected four instances of $partition, found [llength $instances]"
  }
  read_spef [check_file [check_env CHECK_TOP_SPEF]]
  if {$hierarchy eq "flat"} {
    foreach instance $instances {
      read_spef -path $instance [check_file [check_env CHECK_TRACK_SPEF]]
    }
  }
  set ::clock_tree_built 1
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set_sdc_mode $mode
  }
  read_check_sdc
  set_propagated_clock [all_clocks]
}

# Port groups of the partition, by direction
set groups {
  rf_wr_in  {rf_wr_valid rf_wr_data* rf_wr_slot* rf_wr_first}
  rf_wr_out {rf_wr_ready}
  cfg_in    {cfg_*}
  llr_in    {llr_ready}
  llr_out   {llr_valid llr_data* llr_last}
  scan_in   {scan_in*}
  scan_out  {scan_out*}
  scan_en   {scan_en}
  test_mode {test_mode}
}

puts [format "%-10s %-6s %-6s %-5s %-5s %9s %9s  %s" group mode corner side level slack_ns paths worst]
foreach {group ports} $groups {
  set pins {}
  foreach instance $instances {
    foreach port $ports {
      lappend pins {*}[get_pins -quiet $instance/$port]
    }
  }
  if {![llength $pins]} {
    check_fail "no pins for $group"
  }
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through $pins -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends [lsearch -all -inline -not -exact $ends {}]
    if {![llength $ends]} {
      puts [format "%-10s %-6s %-6s %-5s %-5s %9s %9d  %s" $group $mode $corner $side $hierarchy none 0 "no timed path"]
      continue
    }
    set worst [lindex $ends 0]
    foreach path_end $ends {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    set start [get_full_name [[[$worst path] start_path] pin]]
    puts [format "%-10s %-6s %-6s %-5s %-5s %9.3f %9d  %s to %s" $group $mode $corner $side $hierarchy \
      [expr {[$worst slack] * 1e9}] [llength $ends] $start [get_full_name [$worst pin]]]
  }
}
