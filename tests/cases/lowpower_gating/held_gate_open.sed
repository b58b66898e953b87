# The held result's gate held open, so the odd chip's result overwrites the even one's before the pass adds them.
# file: rtl/iqc_despread.sv
# expect: gating: held gate open without its enable
/u_held_gate/,/);/ s/\.enable      (held_load),/.enable      (1'b1),/
