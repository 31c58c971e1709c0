# Parasitics of a routed level at three corners, for the clock-slew and flat timing checks
# Usage: CHECK_DEF=FILE CHECK_SPEF_DIR=DIR [CHECK_LEFS="FILE ..."] openroad -exit scripts/check_extract.tcl

set check_name extract
source [file join [file dirname [info script]] check_common.tcl]

# The platform's rules are nominal. Slow and fast take the maximum and minimum
# RC, 11% either side of it, as the sign-off's extraction does.
set rc_spread 0.11

check_guard inputs {
  read_kit_lefs
  read_def [check_file [check_env CHECK_DEF]]
  set rules [check_file $platform_dir/IHP_rcx_patterns.rules]
  set spef_dir [check_env CHECK_SPEF_DIR]
  if {$spef_dir eq ""} {
    error "CHECK_SPEF_DIR is not set"
  }
  file mkdir $spef_dir
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  check_fail "no routed wires in [check_env CHECK_DEF]"
}

check_guard extraction {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rules
  write_spef $spef_dir/typ.spef.tmp

  set high [expr {1.0 + $rc_spread}]
  adjust_rc -res_factor $high -cc_factor $high -gndc_factor $high
  write_spef $spef_dir/slow.spef.tmp

  # Each adjustment scales the extracted values, not the last adjustment
  set low [expr {1.0 - $rc_spread}]
  adjust_rc -res_factor $low -cc_factor $low -gndc_factor $low
  write_spef $spef_dir/fast.spef.tmp
}

foreach corner {typ slow fast} {
  file rename -force $spef_dir/$corner.spef.tmp $spef_dir/$corner.spef
}
check_verdict 1 "$routed routed nets extracted into $spef_dir (slow, typ, fast)"
