# expect: the clock report could not be made: no core_clk arrival at
# The taps gate's arcs are disabled, so its sinks have no clock arrival.
set_disable_timing [get_cells u_gate_taps.u_icg]
