# The chip end window left out of the despread region's enable, so an even chip's result loads with the region closed.
# file: rtl/iqc_sequencer.sv
# expect: gating: despread gate closed while the held gate's enable
/assign active_despread = chip_end_near$/ s/chip_end_near$/1'b0/
/assign active_despread/,/;/ s/| (chip_end_hold != 5'd0)$/| 1'b0/
