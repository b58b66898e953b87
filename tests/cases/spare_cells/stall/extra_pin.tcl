# check: check_spare_cells.tcl
# expect: wiring
# expect: ties
# An unused NAND of group 7 takes the sticky bit on one input.
set block [ord::get_db_block]
set spare [$block findInst spare_g007_nand2_0]
$spare setDoNotTouch 0
set input [$spare findITerm B]
$input disconnect
$input connect [$block findNet eco_stall_sticky]
$spare setDoNotTouch 1
