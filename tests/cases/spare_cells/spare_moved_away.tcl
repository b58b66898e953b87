# check: check_spare_cells.tcl
# expect: spread
# A spare XOR is moved 40 um east of its group.
set spare [[ord::get_db_block] findInst spare_g025_xor2_0]
$spare setDoNotTouch 0
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr { $x + 40000 }] $y
$spare setPlacementStatus FIRM
$spare setDoNotTouch 1
