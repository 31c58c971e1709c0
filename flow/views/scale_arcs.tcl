#!/usr/bin/env tclsh
# Scale the later delay arc of each pair in a Liberty view, for the comparison's bad case
# Usage: tclsh flow/views/scale_arcs.tcl VIEW FACTOR

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/views/scale_arcs.tcl VIEW FACTOR"
  exit 2
}
lassign $argv view factor
source [file join [file dirname [info script]] common.tcl]
set arcs [scale_delay_arcs $view $factor 1.0 "Delay arcs scaled by $factor late, a bad case"]
puts "$arcs pairs of delay arcs in $view, the later of each scaled by $factor"
