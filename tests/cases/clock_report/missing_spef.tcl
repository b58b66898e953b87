# spef: missing
# expect: the clock report could not be made: cannot read
# The report is asked for with a SPEF path that does not exist.
