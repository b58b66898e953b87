# check: check_spare_cells.tcl
# expect: grid
# Group 20 is taken out with its tie net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "spare_g020_*" [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$block findNet spare_g020_tie]
