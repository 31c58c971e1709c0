#!/usr/bin/env tclsh
# One corner's parasitics from the nominal extraction, scaled as the sign-off scales them
# Usage: tclsh flow/views/corner_spef.tcl NOMINAL.spef CORNER OUTPUT.spef

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh flow/views/corner_spef.tcl NOMINAL.spef CORNER OUTPUT.spef"
  exit 2
}
lassign $argv nominal corner output

# The sign-off extracts once with the kit's rules and its via resistances,
# then reads that extraction with every capacitance 12% up at slow and 12%
# down at fast, by the SPEF's capacitance unit. Resistance stays nominal.
array set capacitance_unit {slow 1.12 typ 1 fast 0.88}
if {![info exists capacitance_unit($corner)]} {
  puts stderr "unknown corner '$corner'"
  exit 2
}

set in [open $nominal r]
set out [open $output.new w]
fconfigure $in -translation binary
fconfigure $out -translation binary
set found 0
while {[gets $in line] >= 0} {
  if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    if {$scale != 1} {
      puts stderr "$nominal is not nominal: *C_UNIT $scale $unit"
      exit 1
    }
    set line "*C_UNIT $capacitance_unit($corner) $unit"
    set found 1
  }
  puts $out $line
  if {$found} {
    break
  }
}
if {!$found} {
  puts stderr "$nominal has no *C_UNIT line"
  exit 1
}
fcopy $in $out
close $in
close $out
file rename -force $output.new $output
