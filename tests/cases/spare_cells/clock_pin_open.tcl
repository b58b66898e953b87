# check: check_spare_cells.tcl
# expect: ties
# A spare flop's clock pin comes off its tie and is left open.
set block [ord::get_db_block]
[[$block findInst spare_g020_flop_0] findITerm CLK] disconnect
