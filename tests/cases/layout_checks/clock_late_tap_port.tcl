# check: check_clock_targets.tcl
# corner: ff
# expect: port registers
# A delay pad ahead of the taps gate makes the tap port registers late at FF.
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list u_gate_taps.u_icg/CLK] \
  -buffer_name damage_pad -net_name damage_pad
