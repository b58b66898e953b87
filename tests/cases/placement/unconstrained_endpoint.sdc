# expect: unconstrained endpoint
# The flow constraints without the ring output budget
source constraints/ceibo_iqc.flow.sdc
unset_output_delay -clock ring_clk [get_ports {ring_out_valid ring_out_data[*]}]
