# check: check_spare_cells.tcl
# expect: wiring
# The read multiplexer's OR keeps its first input on the tie of group 14.
set block [ord::get_db_block]
set spare [$block findInst spare_g014_or2_0]
$spare setDoNotTouch 0
set input [$spare findITerm A]
$input disconnect
$input connect [$block findNet spare_g014_tie]
$spare setDoNotTouch 1
