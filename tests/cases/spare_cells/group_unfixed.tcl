# check: check_spare_cells.tcl
# expect: placement status
# The cells of group 3 are left movable.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "spare_g003_*" [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
