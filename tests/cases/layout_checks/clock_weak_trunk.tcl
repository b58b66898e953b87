# check: check_clock_targets.tcl
# expect: gate arrival
# The trunk buffer that feeds every branch buffer is swapped for a BUFx2.
[[ord::get_db_block] findInst clk_trunk_spread] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
