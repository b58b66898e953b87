# The clear wins over a clip in the same core_clk cycle, so that clip is lost.
# file: rtl/iqc_sequencer.sv
# expect: clip cleared by a clear in the cycle of a clip
0,/if (clip_event) begin/ s//if (clip_event \&\& !status_clear_clip) begin/
