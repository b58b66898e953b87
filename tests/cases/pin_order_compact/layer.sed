# lb_clk in its place on the west edge but on M6
# expect: FAIL pin order: .* first: lb_clk is on M6, released M4
/^    - lb_clk + NET lb_clk /,/;/ s/+ LAYER M4 /+ LAYER M6 /
