# Mutant of the sign-off's draw: the despread gate's force term stuck at 1.
# file: rtl/iqc_sequencer.sv
# expect: gating: despread gate open
s/if (force_despread | active_despread) begin/if (1'b1 | active_despread) begin/
