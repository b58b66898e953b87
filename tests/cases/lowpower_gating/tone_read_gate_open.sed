# The tone memories' read gate held open: the macro's rclk runs on every despread clock edge, reads or not.
# file: rtl/iqc_sram_2p_128x64.sv
# expect: gating: u_acc_tone2 read gate open without an access
/u_read_gate/,/);/ s/\.enable      (read_enable),/.enable      (1'b1),/
