# Planted fault: the north row of partitions moves 20 um further north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] > $die_middle} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 20 * $dbu}]
    puts "moved [$inst getName] 20 um north"
  }
}
