# The despread region no longer stays open for a running pass, only for the chip end window.
# file: rtl/iqc_sequencer.sv
# expect: gating: despread gate open for
/assign active_despread/,/;/ s/| despread_busy$/| 1'b0/
