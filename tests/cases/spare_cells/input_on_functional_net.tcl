# check: check_spare_cells.tcl
# expect: ties
# One input of a spare NAND moves from its tie to the solve gate's enable.
set block [ord::get_db_block]
set spare [$block findInst spare_g012_nand2_0]
$spare setDoNotTouch 0
set input [$spare findITerm A]
$input disconnect
$input connect [[[$block findInst u_gate_solve.u_icg] findITerm ENA] getNet]
$spare setDoNotTouch 1
