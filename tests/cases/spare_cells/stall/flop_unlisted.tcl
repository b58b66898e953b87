# check: check_spare_cells.tcl
# expect: wiring
# expect: dont_touch
# expect: ties
# expect: open outputs
# expect: scan pins
# expect: clock reach
# The mapping loses the lines of the sticky bit's flop, which the ECO used.
set mapping [lsearch -all -inline -not -index 0 $mapping spare_g014_flop_1]
