# expect: constraint matches nothing
# The flow constraints with one budget on a port that the block lacks
source constraints/ceibo_iqc.flow.sdc
set_input_delay -clock core_clk -max 400 [get_ports pt_in_parity]
