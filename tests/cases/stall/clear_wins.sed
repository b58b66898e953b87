# The clear wins over a stall in the same core_clk cycle, so that stall is lost.
# file: rtl/iqc_sequencer.sv
# expect: stall cleared by a clear in the cycle of a stall
/\/\/ Stall status/,/^    end$/ s/end else if (tap_stall) begin/end else if (tap_stall \&\& !status_clear_stall) begin/
