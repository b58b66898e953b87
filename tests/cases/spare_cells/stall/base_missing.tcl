# check: check_spare_cells.tcl
# expect: the check could not run
# The connections of release 3.0 are missing: the check must stop, not pass
# without the comparison.
set ::env(SPARE_BASE) [file join [file dirname $::env(SPARE_BASE)] missing_connections.txt]
