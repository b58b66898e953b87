# The bit follows the last cycle's stall instead of holding it.
# file: rtl/iqc_sequencer.sv
# expect: STATUS.stall reads 0 after a stall at the tap port
/\/\/ Stall status/,/^    end$/ s/end else if (status_clear_stall) begin/end else begin/
