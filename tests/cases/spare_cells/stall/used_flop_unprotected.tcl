# check: check_spare_cells.tcl
# expect: dont_touch
# The clear pulse's flop loses dont_touch.
[[ord::get_db_block] findInst spare_g014_flop_0] setDoNotTouch 0
