# Feed points of the top's supplies for the sign-off's static drop: both ends
# of every TopMetal2 strap, on the west and east die edges

source [file join [file dirname [info script]] .. common.tcl]
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# A point half a strap's width inside each end, on the strap's centre line
set rows {}
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $feed_layer} {
        continue
      }
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
      }
      set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set inset [expr {[$box getDY] / 2.0 / $dbu}]
      lappend points [format {["%s", %.2f, %.2f]} $feed_layer [expr {[$die xMin] / double($dbu) + $inset}] $y]
      lappend points [format {["%s", %.2f, %.2f]} $feed_layer [expr {[$die xMax] / double($dbu) - $inset}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "no $feed_layer strap of $name reaches both die edges"
  }
  lappend rows "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "$name: [expr {[llength $points] / 2}] straps"
}

set out [open $build_dir/reports/power_sources.toml w]
puts $out "# Written by flow/top/power_sources.tcl from build/ste_top/final.odb"
puts $out "\[power\]"
puts $out [join $rows \n]
close $out
