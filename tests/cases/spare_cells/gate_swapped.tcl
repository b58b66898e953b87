# check: check_spare_cells.tcl
# expect: group content
# A spare NOR of group 9 is swapped for a NAND.
set spare [[ord::get_db_block] findInst spare_g009_nor2_0]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
$spare setDoNotTouch 1
