# Inputs and verdicts shared by the layout checks

set check_root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists check_name]} {
  set check_name check
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set kit_ref      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

proc check_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Every failure to run ends in a FAIL line and a non-zero exit
proc check_fail {text} {
  puts "FAIL $::check_name: $text"
  exit 1
}

proc check_verdict {ok text} {
  if {$ok} {
    puts "PASS $::check_name: $text"
    exit 0
  }
  puts "FAIL $::check_name: $text"
  exit 1
}

proc check_guard {step script} {
  if {[catch {uplevel 1 $script} message]} {
    check_fail "could not run ($step): $message"
  }
}

proc check_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "missing input file '$path'"
  }
  return $path
}

proc read_kit_lefs {} {
  foreach lef [list sg13g2_tech sg13g2_stdcell {*}$::kit_srams] {
    read_lef [check_file $::platform_dir/lef/$lef.lef]
  }
  foreach lef [check_env CHECK_LEFS] {
    read_lef [check_file $lef]
  }
}

# Liberty of one corner (slow, typ or fast), with the partition's view of the
# same corner where the level holds partitions
array set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
proc read_kit_liberty {corner} {
  if {![info exists ::corner_files($corner)]} {
    error "unknown corner '$corner'"
  }
  lassign $::corner_files($corner) cells srams
  read_liberty [check_file $::kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach sram $::kit_srams {
    read_liberty [check_file $::kit_ref/sg13g2_sram/lib/${sram}_$srams.lib]
  }
  foreach view [check_env CHECK_PARTITION_VIEWS] {
    read_liberty [check_file ${view}_$corner.lib]
  }
}

proc set_sdc_mode {mode} {
  if {$mode ni {func shift}} {
    error "unknown mode '$mode'"
  }
  set ::env(SIGNOFF_MODE) $mode
}

# The constraints are read from the repository root, where their relative
# paths to the long-life fragment hold
proc read_check_sdc {} {
  set files [check_env CHECK_SDC]
  if {[llength $files] == 0} {
    error "CHECK_SDC names no constraints"
  }
  set here [pwd]
  cd $::check_root
  foreach sdc $files {
    read_sdc [check_file $sdc]
  }
  cd $here
  if {[llength [all_clocks]] == 0} {
    error "the constraints define no clock"
  }
}

# A planted fault for a check's bad case, applied to the loaded design
proc apply_check_edit {} {
  set edit [check_env CHECK_EDIT]
  if {$edit ne ""} {
    puts "applying [check_file $edit]"
    uplevel #0 [list source $edit]
  }
}
