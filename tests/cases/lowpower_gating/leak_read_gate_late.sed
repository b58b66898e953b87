# The leakage memory's read gate enabled one cycle late: it misses the first read of each pass and clocks once after the last.
# file: rtl/iqc_sram_2p_64x64.sv
# expect: gating: u_acc_leak read gate closed on an access
/^    logic write_clock;$/a\
    logic read_enable_late;\
\
    always_ff @(posedge clk)\
        read_enable_late <= read_enable;
/u_read_gate/,/);/ s/\.enable      (read_enable),/.enable      (read_enable_late),/
