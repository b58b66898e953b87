# check: check_vt.tcl
# expect: SLVT share
# Every LVT and RVT cell is swapped for its SLVT twin, spare cells included.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] } {
    set master [$db findMaster $twin]
    if { $master ne "NULL" } {
      $inst setDoNotTouch 0
      $inst swapMaster $master
    }
  }
}
