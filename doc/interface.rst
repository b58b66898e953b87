Ceibo-IQC interface
===================

This is what the neighbours and software see of ``ceibo_iqc``: its ports, the
register ring, the registers and the order of events where requests meet. The
function behind it is in the specification, *Ceibo-IQC specification*.

This document describes releases 3.1 and 4.0. Release 1.1 adds the clip
status (STATUS bit 10, STATUS_CLEAR bit 10 and CLIP_ADDR at 0x048) to release
1.0, releases 2.0 and 3.0 have release 1.1's function, and release 3.1 adds
the stall status (STATUS bit 11 and STATUS_CLEAR bit 11) to release 3.0. In
release 1.0 STATUS bits 10 and 11 and address 0x048 read 0, and in releases
1.1 to 3.0 STATUS bit 11 reads 0. Everything else is the same in every
release.

Release 4.0 draws less power and changes nothing at the ports: the same
ports, registers, timing budgets, pins and frame timing as release 3.1, with
frame_cycles unchanged. Inside, the despread engine adds two chips per pass
and each accumulator SRAM port has its own clock gate, which software and the
neighbours cannot see.

Ports
-----

==============  ===  =====  =========  ========================================
port            dir  width  clock      function
==============  ===  =====  =========  ========================================
core_clk        in   1                 1.125 GHz core clock, north edge middle
core_rst_n      in   1      async      core reset, active low
pt_in_valid     in   1      core_clk   pass-through valid, north edge
pt_in_data      in   512    core_clk   pass-through element samples
pt_out_valid    out  1      core_clk   pass-through valid, south edge
pt_out_data     out  512    core_clk   pass-through data, bit i below input i
tap_valid       out  1      core_clk   tap word valid, south edge
tap_ready       in   1      core_clk   tap word accepted
tap_addr        out  8      core_clk   {band, element}
tap_data        out  128    core_clk   tap word, bits 127:120 zero
lb_clk          in   1                 500 MHz clock forwarded with the data
lb_rst_n        in   1      async      loopback reset, active low
lb_valid        in   1      lb_clk     beat valid
lb_data         in   48     lb_clk     two samples, earlier in bits 23:0
ring_clk        in   1                 100 MHz register ring clock
ring_rst_n      in   1      async      ring reset, active low
ring_in_valid   in   1      ring_clk   ring beat valid
ring_in_data    in   16     ring_clk   ring beat
ring_out_valid  out  1      ring_clk   ring beat valid to the next node
ring_out_data   out  16     ring_clk   ring beat to the next node
scan_clk        in   1                 100 MHz scan shift clock
scan_mode       in   1      static     1 selects scan_clk at every clock root
scan_en         in   1      static     1 shifts, and opens every clock gate
scan_in         in   16     scan_clk   chain inputs
scan_out        out  16     scan_clk   chain outputs
==============  ===  =====  =========  ========================================

In functional operation scan_mode and scan_en are 0 and scan_in is ignored.
scan_mode must change only while core_clk, lb_clk, ring_clk and scan_clk are
all stopped, because it switches the clock muxes at the roots. Its paths into
the muxes are therefore not timed, and the scan shift simulation asserts the
rule.
The scan chains are stitched in the layout, so in the RTL scan_out is 0.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Budgets on core_clk count from the mean clock arrival at the block's
registers. Inputs are driven by a BUFx2_ASAP7_75t_L and outputs see 4 fF.

==================================  ==============  ===================================
ports                               clock           budget outside the block
==================================  ==============  ===================================
pt_in_valid, pt_in_data             core_clk        400 ps input delay
pt_out_valid, pt_out_data           core_clk        400 ps output delay
tap_valid, tap_addr, tap_data       core_clk        355 ps output delay
tap_ready                           core_clk        534 ps input delay
lb_valid, lb_data                   lb_clk at pin   0.2 to 1.0 ns after the rising edge
ring_in_*, ring_out_*               ring_clk        5 ns input and output delay
scan_in, scan_out (shift)           scan_clk        5 ns input and output delay
core_rst_n, lb_rst_n, ring_rst_n    none            asynchronous
==================================  ==============  ===================================

Pass-through
------------

pt_out_data equals pt_in_data two core_clk cycles earlier, in every cycle.
pt_out_valid equals pt_in_valid two cycles earlier, except around a core
reset: it is 0 from the sixth rising edge after core_rst_n falls until the
second edge after core_rst_n rises, and again equals the delayed input from
the eighth edge after core_rst_n rises. Between these points it is either 0
or the delayed input.

Loopback
--------

A beat is taken at each rising lb_clk edge where lb_valid is 1. The beat
holds two samples, the earlier one in lb_data[23:0], each as {Q[11:0],
I[11:0]}. Beats are written into the FIFO only while the block is armed
(STATUS.armed reads 1), and the neighbour must hold lb_valid at 0 until then.
The first beat written after arming carries samples 0 and 1 of chip 0 of the
frame. Gaps in lb_valid are allowed anywhere. A loopback reset flushes the
FIFO, aborts a frame that is armed or running (STATUS.abort) and clears RUN
and CONTINUOUS, so a new frame needs a new RUN.

Tap port
--------

A word is transferred at each rising core_clk edge where tap_valid and
tap_ready are both 1. tap_valid does not wait for tap_ready: the port
register loads the next word whenever tap_ready is 1 or tap_valid is 0. While
tap_valid is 1 and tap_ready is 0, tap_valid, tap_addr and tap_data hold
their values. Such a cycle is a stall, and in release 3.1 it sets
STATUS.stall. Every word is sent exactly once, in this order:

=====================  ======================================================
stream                 words
=====================  ======================================================
after a core reset     addresses 0 to 255, all neutral (zero)
after a solve          {band, 0} to {band, 63} of the solve set's band
after a ring write     the written address, once
=====================  ======================================================

tap_valid is 0 from the eighth core_clk edge after core_rst_n falls until the
reset clear stream starts.

Register ring
-------------

The ring carries packets of two beats on consecutive ring_clk cycles with
ring_in_valid at 1. The master keeps at most one packet in flight and waits
for it to return before it sends the next.

======  =======  =============================================================
beat    bits     field
======  =======  =============================================================
0       15       write (1) or read (0)
0       14:13    status: 00 from the master, set by the node that answers
0       12:10    node, 1 for this block
0       9:0      register address
1       15:0     write data; in the answer, the read data or the written data;
                 the data beat of a read answered not ready is free
======  =======  =============================================================

A packet for another node, or one whose status is not 00, is on ring_out
exactly two ring_clk cycles after it was on ring_in, unchanged. A packet for this
node with status 00 is taken, the access is made in the core domain through a
four-phase handshake, and the packet then leaves with its status set:

======  =========  ===========================================================
status  name       meaning
======  =========  ===========================================================
01      done       the access was made; a read returns the register's value
10      busy       a tap table command was refused, nothing changed
11      not ready  the core domain is in reset, nothing changed
======  =========  ===========================================================

An access takes about ten ring_clk cycles. A packet for any node that
arrives while an access is in progress is dropped. An access is in progress
until its answer header is on ring_out. A header that is on ring_in in that
same cycle is handled as usual, and one that came a cycle earlier is dropped.
A header without its data beat is dropped if this node would take it. A lone
header that is forwarded (for another node, or with status other than 00)
leaves alone, two cycles later. During ring_rst_n no packet is taken or
forwarded, and ring_out_valid is 0 from the fourth ring_clk edge after
ring_rst_n falls.

Registers
---------

Registers are 16 bits wide. Unused bits read 0. Addresses not listed read 0
and ignore writes (status done). Reset values hold after a core reset. A ring
reset leaves every register as it is.

Control and settings
~~~~~~~~~~~~~~~~~~~~

=======  ===========  ====  =======  ============================================
address  name         bits  reset    function
=======  ===========  ====  =======  ============================================
0x000    CTRL         0     0        RUN: start frames; cleared by hardware at the
                                     end of a single frame and by a loopback reset.
                                     Cleared in either mode, it lets the running
                                     frame finish and starts no further one.
                                     Cleared while the block is armed and before
                                     the first sample, it disarms the block, and
                                     no frame runs
0x000    CTRL         1     0        CONTINUOUS: frames back to back while RUN is 1
0x000    CTRL         2     0        COMMIT: write 1 to request a frame set load;
                                     reads 1 until the load; writing 0 does nothing
0x001    BAND         1:0   0        LO band being calibrated
0x002    TONE0        6:0   8        m_0, cycles per chip of tone 0
0x003    TONE1        6:0   24       m_1
0x004    TONE2        6:0   40       m_2
0x005    TONE3        6:0   56       m_3
0x006    BIN_SHIFT    4:0   16       bin reduction shift
0x007    STEP         3:0   8        IMG_STEP
0x007    STEP         7:4   8        LEAK_STEP
0x008    THRESHOLD    12:0  0        tone 0 direct-bin threshold
0x010    MAP          11:0  0        W[t][k].I at 0x010 + 8t + 2k, .Q at +1
..0x027                              (t = 0..2, k = 0..3)
0x028    GAIN_I       11:0  0        G.I
0x029    GAIN_Q       11:0  0        G.Q
0x02A    OFFSET_I_LO  15:0  0        OFFSET.I bits 15:0
0x02B    OFFSET_I_HI  15:0  0        OFFSET.I bits 31:16
0x02C    OFFSET_Q_LO  15:0  0        OFFSET.Q bits 15:0
0x02D    OFFSET_Q_HI  15:0  0        OFFSET.Q bits 31:16
=======  ===========  ====  =======  ============================================

All signed settings are two's complement. Settings registers read back their
live value.

Status
~~~~~~

=======  =============  ====  ===============================================
address  name           bits  function
=======  =============  ====  ===============================================
0x040    STATUS         0     armed: the FIFO write side is open (from lb_clk)
0x040    STATUS         1     running: a frame is taking samples, from its
                              first sample to its last
0x040    STATUS         2     solving
0x040    STATUS         3     streaming: a tap stream is in progress
0x040    STATUS         4     clearing: the reset clear or its stream
0x040    STATUS         5     skip: a solve was skipped (sticky)
0x040    STATUS         6     abort: a frame was aborted (sticky)
0x040    STATUS         7     overflow: a beat met a full FIFO (sticky)
0x040    STATUS         8     commit pending (CTRL.COMMIT)
0x040    STATUS         9     tap busy: a tap command now would be refused
0x040    STATUS         10    clip: a step in a solve clipped at least one
                              of the eight fields of a stepped element's new
                              word (sticky)
0x040    STATUS         11    stall: a tap word waited for tap_ready at
                              least once (sticky)
0x041    STATUS_CLEAR   7:5   write 1 to clear the sticky bit, reads 0
0x041    STATUS_CLEAR   10    write 1 to clear STATUS.clip, reads 0
0x041    STATUS_CLEAR   11    write 1 to clear STATUS.stall, reads 0
0x042    SKIP_COUNT     15:0  skipped solves, saturating at 0xFFFF
0x043    FRAME_COUNT    15:0  frames completed (solved or skipped), wrapping
0x044    NOT_STEPPED0   15:0  elements 15..0 not stepped in the last solve
                              that ran; a skipped solve keeps them
0x045    NOT_STEPPED1   15:0  elements 31..16
0x046    NOT_STEPPED2   15:0  elements 47..32
0x047    NOT_STEPPED3   15:0  elements 63..48
0x048    CLIP_ADDR      7:0   {band, element} of the last word whose step
                              clipped; 0 after a core reset
=======  =============  ====  ===============================================

Status, counters, NOT_STEPPED and CLIP_ADDR are cleared by a core reset only.
They are kept by the units that produce them, so an event is recorded with no
register access in progress.

What counts as a clip is given in the specification (Solve, step 5). Each clip
sets STATUS.clip and loads CLIP_ADDR with the word's address. The words of a
solve are written in element order, so after a solve CLIP_ADDR names the
highest element that clipped in the last solve with a clip. A solve with no
clip, a skipped solve and a TAP_CMD write change neither register. A
STATUS_CLEAR write with bit 10 set clears STATUS.clip and keeps CLIP_ADDR, so
software can read the address after the clear. A ring or loopback reset keeps
both.

STATUS.stall is set at every rising core_clk edge at which tap_valid is 1 and
tap_ready is 0, in any stream: the reset clear stream, a solve's stream or the
word of a ring write. It stays set until a STATUS_CLEAR write with bit 11 set
or a core reset clears it, and a ring or loopback reset keeps it. Note that a
core reset is followed by the clear stream, so the bit can read 1 right after
a core reset when the receiver holds tap_ready low during that stream.

A compensator link that keeps up with the plan takes every word in the cycle
it is offered, so STATUS.stall is the early warning of a link slower than
planned. It does not mean that an update was lost. STATUS.skip and SKIP_COUNT
stay the indicator of a missed update, which happens only when a stream is
still in progress at the end of chip 1 of the next frame. For example, a
receiver that holds the first word of every stream for two cycles sets
STATUS.stall at its first stream, while every update arrives and SKIP_COUNT
stays 0.

Tap table access
~~~~~~~~~~~~~~~~

=======  ===========  ====  ==================================================
address  name         bits  function
=======  ===========  ====  ==================================================
0x050    TAP_ADDR     7:0   word address {band, element}
0x051    TAP_DATA0    15:0  word bits 15:0
 ..                         TAP_DATAi holds bits 16i+15:16i
0x058    TAP_DATA7    15:0  word bits 127:112 (bits 127:120 read 0)
0x059    TAP_CMD      1:0   write 1: read the word into TAP_DATA; write 2:
                            write TAP_DATA to the word and stream it;
                            writing 0 or 3 does nothing (done, or busy
                            while STATUS.tap_busy is 1); reads 0
=======  ===========  ====  ==================================================

TAP_ADDR and TAP_DATA reset to 0. A TAP_CMD write while STATUS.tap_busy is 1 is answered busy and changes
nothing. STATUS.tap_busy is 1 while RUN is 1, while a frame is armed or
running, from the last sample of a frame that will be solved until its
stream ends, during a solve, a stream or the reset clear, and during every
despread pass, including one that goes on for about 120 ns after a loopback
reset has aborted its frame.

Where requests meet
-------------------

==========================================  =================================
case                                        outcome
==========================================  =================================
settings written during a frame             live registers change at once;
                                            the frame set changes only at the
                                            next load with COMMIT set
settings written between a frame's end      the solve and stream use the
and its stream                              solve set, loaded at the frame's
                                            last sample
COMMIT set during a frame (continuous)      the next frame uses the new set
RUN set while the tap table is busy         the block arms once it is idle
TAP_CMD during a frame, solve or stream     refused, status busy
two streams due at once                     cannot happen: a solve with a
                                            stream in progress at chip 1 is
                                            skipped, and ring writes need an
                                            idle table
stream still in progress at the end of      that frame's solve is skipped,
chip 1 of the next frame                    STATUS.skip, SKIP_COUNT + 1
chip 0 pass reaching an element that the    the pass waits for the solve
solve has not read yet
tap_ready low across a solve                the stream holds; the word stays
                                            on the port until accepted, and
                                            STATUS.stall is set
tap_ready low during the reset clear        the clear stream holds and
stream                                      STATUS.stall is set
tap_ready low on the word of a ring write   the word stays on the port and
                                            STATUS.stall is set. TAP_CMD is
                                            answered busy until the word is
                                            taken
tap_ready held low until a stream is        STATUS.stall is set at the first
still in progress at the end of chip 1      held word, and the frame's solve
of the next frame                           is skipped with STATUS.skip and
                                            SKIP_COUNT + 1
ring packet during an access                dropped
ring access during core reset               answered not ready
ring access that core_rst_n meets           order free: answered not ready,
                                            or done if the core made the
                                            access before the reset, a read
                                            then with the value from before
                                            the reset
lb_rst_n during a frame                     frame aborted, RUN cleared, the
                                            previous update's solve and
                                            stream go on
lb_rst_n at a frame's last beat             order free: the frame is solved
                                            and counted if its last sample
                                            reached the core before the
                                            reset did (at the seventh or
                                            eighth core_clk edge after the
                                            lb_clk edge that carried it),
                                            otherwise aborted, never half
RUN written as a single frame ends          order free: a write that lands
                                            before the hardware clears RUN,
                                            or in the same cycle, is cleared
                                            with the frame; read CTRL back
core_rst_n during a stream                  stream dropped, tap_valid 0; the
                                            table is cleared and streamed
                                            after the reset
STATUS_CLEAR of clip and a new clip in      STATUS.clip stays set, CLIP_ADDR
one core_clk cycle                          takes the new word
STATUS_CLEAR of clip during a solve         clip cleared, and set again by a
                                            later word of the solve that
                                            clips
STATUS or CLIP_ADDR read during a solve     order free. The read shows the
                                            words written before it, so
                                            CLIP_ADDR may still name an
                                            earlier solve's word. Both are
                                            final once STATUS.solving is 0
STATUS.clip and CLIP_ADDR read in two       not taken together: a clip
accesses during a solve                     between the two reads changes
                                            CLIP_ADDR
lb_rst_n or ring_rst_n during a solve       the solve goes on and can set
                                            clip, and both registers are
                                            kept
core_rst_n during a solve                   solve dropped, STATUS.clip and
                                            CLIP_ADDR read 0 after the reset
STATUS_CLEAR of stall and a stall in one    STATUS.stall stays set
core_clk cycle
STATUS_CLEAR of stall while a word is held  the bit is cleared and set again
                                            at the next edge, since the word
                                            still waits
core_rst_n while a word is held             the word is dropped, tap_valid
                                            falls and STATUS.stall is
                                            cleared. The clear stream that
                                            follows can set it again
lb_rst_n or ring_rst_n with STATUS.stall    STATUS.stall is kept
set
==========================================  =================================

Resets
------

Each reset is asynchronous at its pin and must be held low for at least
100 ns. Inside, every reset is released through a synchronizer, so a port
starts to accept transfers a few edges of its own clock after the pin rises:

=============  ==============================================================
after          first transfer that is accepted
=============  ==============================================================
ring_rst_n     a packet whose header arrives on the fourth ring_clk edge
               after ring_rst_n rises (earlier ones are ignored)
core_rst_n     a ring packet whose header arrives on the fourth ring_clk edge
               after core_rst_n rises is answered done (earlier ones are
               answered not ready); pass-through as given above; the tap port
               starts the clear stream
lb_rst_n       RUN is 0 after the reset, so beats are dropped until the next
               RUN arms the block
=============  ==============================================================

A register written by the first accepted packet after a reset takes the
written value, and a read returns it.
