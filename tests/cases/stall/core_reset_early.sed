# The bit is cleared by the sequencer's core_reset input, two flops ahead of rst_core, which the ports cannot see.
# file: rtl/iqc_sequencer.sv
# expect: STATUS.stall cleared by core_reset ahead of rst_core
/\/\/ Stall status/,/^    end$/ s/if (rst_core) begin/if (core_reset) begin/
