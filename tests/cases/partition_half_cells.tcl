# Planted fault: every second standard cell of the partition is removed

set removed 0
set keep 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set keep [expr {!$keep}]
  if {!$keep} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "cells removed: $removed"
