# core_rst_n taken from the north edge to the south edge at the same x
# expect: FAIL pin order: .* first: core_rst_n is on the south edge, released north
/^    - core_rst_n + NET core_rst_n /,/;/ s/+ \(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* ) N/+ \1 ( \2 42 ) N/
