# Mutant of the sign-off's draw: flush inverted in the correlate gate's force term.
# file: rtl/iqc_sequencer.sv
# expect: gating: correlate gate open
/assign force_correlate/,/;/ s/| flush;/| ~flush;/
