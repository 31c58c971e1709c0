# Netlist and placement-estimated parasitics of a placed level, for flat timing before routing
# Usage: level environment of flow/flow.mk, CHECK_STAGE=6_detail_place CHECK_OUT=DIR; $(PNR) -exit scripts/check_estimate.tcl

set check_name estimate
source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_detail_place"}]
set out   $::env(CHECK_OUT)
file mkdir $out

if {[catch {
  load_stage $stage
  read_constraints
  set_routing_layers -signal [join $signal_layers -]
  estimate_parasitics -placement -spef_file $out/$stage.spef
  write_verilog $out/$stage.v
} message]} {
  puts "FAIL $check_name: could not run: $message"
  exit 1
}
puts "PASS $check_name: $out/$stage.v and $out/$stage.spef from $build_dir/$stage.odb"
