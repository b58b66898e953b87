# check: check_spare_cells.tcl
# expect: spare count
# A spare buffer loses its name prefix.
set spare [[ord::get_db_block] findInst spare_g005_buf_0]
$spare setDoNotTouch 0
$spare rename g005_buf_0
$spare setDoNotTouch 1
