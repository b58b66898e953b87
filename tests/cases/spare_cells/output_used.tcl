# check: check_spare_cells.tcl
# expect: open outputs
# A spare inverter's output is joined to the solve gate's enable net.
set block [ord::get_db_block]
set spare [$block findInst spare_g015_inv_0]
$spare setDoNotTouch 0
[$spare findITerm Y] connect [[[$block findInst u_gate_solve.u_icg] findITerm ENA] getNet]
$spare setDoNotTouch 1
