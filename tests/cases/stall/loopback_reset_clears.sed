# A loopback reset clears the bit.
# file: rtl/iqc_sequencer.sv
# expect: STATUS.stall kept by a loopback reset
/\/\/ Stall status/,/^    end$/ s/if (rst_core) begin/if (rst_core | lb_reset_core) begin/
