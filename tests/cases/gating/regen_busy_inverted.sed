# Mutant of the sign-off's draw: part of regen_busy inverted, which holds the correlate gate open while idle.
# file: rtl/iqc_regen.sv
# expect: gating: correlate gate open
s/assign regen_busy = input_take | phase_valid | index_valid | tone_valid;/assign regen_busy = ~(input_take | phase_valid) | index_valid | tone_valid;/
