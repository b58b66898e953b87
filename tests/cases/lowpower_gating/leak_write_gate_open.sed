# The leakage memory's write gate held open, so wclk toggles in cycles with wen_in at 0.
# file: rtl/iqc_sram_2p_64x64.sv
# expect: gating: u_acc_leak write gate open without an access
/u_write_gate/,/);/ s/\.enable      (write_enable),/.enable      (1'b1),/
