# Planted fault: a metal fix takes spare_03_nand2_1, whose input B leaves the
# group's tie net for the scan enable

set block [ord::get_db_block]
set inst  [$block findInst spare_03_nand2_1]
if {$inst eq "NULL"} {
  error "no spare_03_nand2_1 to take"
}

# The flow holds the spare cells and their tie nets untouchable, as a fix
# would release them
set pin [$inst findITerm B]
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
puts "spare_03_nand2_1/B moved to [[$pin getNet] getName]"
