# check: check_spare_cells.tcl
# expect: scan pins
# A spare flop's scan input is joined to the first scan input port.
set block [ord::get_db_block]
set scan_pin [[$block findInst spare_g040_flop_1] findITerm SI]
$scan_pin disconnect
$scan_pin connect [[$block findBTerm {scan_in[0]}] getNet]
