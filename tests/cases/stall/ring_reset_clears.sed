# A ring reset clears the bit.
# file: rtl/iqc_sequencer.sv
# expect: STATUS.stall kept by a ring reset
/\/\/ Stall status/,/^    end$/ s/if (rst_core) begin/if (rst_core | ring_reset_core) begin/
