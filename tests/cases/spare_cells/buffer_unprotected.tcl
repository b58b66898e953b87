# check: check_spare_cells.tcl
# expect: dont_touch
# A spare buffer loses dont_touch.
[[ord::get_db_block] findInst spare_g007_buf_0] setDoNotTouch 0
