# check: check_spare_cells.tcl
# expect: clock reach
# A spare flop's clock pin is moved to the solve gate's output.
set block [ord::get_db_block]
set clock_pin [[$block findInst spare_g030_flop_0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[$block findInst u_gate_solve.u_icg] findITerm GCLK] getNet]
