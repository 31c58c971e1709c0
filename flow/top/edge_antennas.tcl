# One diode beside each partition input and beside each gate that a partition drives

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $antenna_diode]
set edge_diodes 0

proc place_diode {net location} {
  set inst [odb::dbInst_create $::block $::diode edge_diode_$::edge_diodes]
  lassign $location x y
  set dbu [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::edge_diodes
}

foreach {name corner orient} $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]

    # Partition inputs. The clock pin is left out: its trunk may drive no
    # sink, and its own buffer stands beside it.
    if {[$iterm getIoType] eq "INPUT"} {
      place_diode $net [pin_location $name $pin_name]
      continue
    }

    # Gates behind partition outputs
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      place_diode $net [pin_location [[$load getInst] getName] [[$load getMTerm] getName]]
    }
  }
}

connect_supplies
detailed_placement
