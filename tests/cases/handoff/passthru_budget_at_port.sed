# The pass-through input budget counts from core_clk at its port instead of the register nearest the mean arrival, as a translation that kept only the clock would write it.
# mode: func
# expect: FAIL handoff sdc: pt_in_(valid|data\[[0-9]+\]): setup slack .* over 1 ps\)
s/^\(set_input_delay -clock core_clk\) -reference_pin \[get_pins {[^}]*}\] \(-max 400 \[get_ports {pt_in_valid pt_in_data\[\*\]}\]\)$/\1 \2/
