# Planted fault: the spare group that alone serves the most registers, moved
# whole into the far corner of the core

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {150.0 * $dbu}]

set spare_points {}
set register_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[regexp {^spare_([0-9]{2})_} [$inst getName] -> group]} {
    lappend spare_points [list $group {*}$point]
  } else {
    lappend register_points $point
  }
}
array set alone {}
foreach point $register_points {
  lassign $point x y
  set near {}
  foreach flop $spare_points {
    lassign $flop group fx fy
    if {abs($x - $fx) + abs($y - $fy) <= $reach && $group ni $near} {
      lappend near $group
    }
  }
  if {[llength $near] == 1} {
    incr alone($near)
  }
}
if {[array size alone] == 0} {
  error "no register is served by one spare group alone"
}
set victim ""
foreach group [lsort [array names alone]] {
  if {$victim eq "" || $alone($group) > $alone($victim)} {
    set victim $group
  }
}

set moved {}
foreach inst [$block getInsts] {
  if {[string match spare_${victim}_* [$inst getName]]} {
    lappend moved $inst
  }
}
set box [[lindex $moved 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set west  [expr {$x0 + $x1 < [$core xMin] + [$core xMax]}]
set south [expr {$y0 + $y1 < [$core yMin] + [$core yMax]}]
set dx [expr {$west ? [$core xMax] - $x1 : [$core xMin] - $x0}]
set dy [expr {$south ? [$core yMax] - $y1 : [$core yMin] - $y0}]

# Fixed cells keep their origin unless released first
foreach inst $moved {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}
puts [format "spare group %s, alone within reach of %d registers, moved by %.2f %.2f um" $victim $alone($victim) \
  [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
