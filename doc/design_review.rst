Design review
=============

The architecture was reviewed against the requirements before design work started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clocking, the
power grid and the design's own hazards. A second review of the architecture added the
cases S1 to S6. Every fault below was fixed in the specification before the
RTL was written, and each is covered by the testbench run or layout run named
in the last column. Testbench runs are named by their plusargs (for example
``test=tapport``), layout runs by their stage.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A registered copy of tap_ready cannot carry valid/ready. Word 0 is
       taken while ready is still being captured, so it is sent twice if
       ready stays high, or the next word is withdrawn if ready falls.
     - high
     - tap_ready drives the port register's load enable directly, within the
       355 ps left inside the block; the register sits at the south edge.
     - ``test=tapport`` (exactly once, in order, stable while not ready);
       tap_ready paths in sign-off timing
   * - R2
     - Status kept in the config region is lost, because that region is
       clocked only for register accesses (skip, abort, not stepped).
     - high
     - Status bits and counters sit in the producing region or on the
       ungated branch; the registers only multiplex them.
     - ``test=tapport`` and ``test=lbreset`` read SKIP_COUNT, STATUS and
       NOT_STEPPED after events with no access in flight
   * - R3
     - The ingress FIFO overflows while its read side is gated: idle, 14
       beats arrive in 28 ns and the reader sees reordered beats.
     - high
     - The write side writes only while a synchronized armed flag is set,
       the read side stays clocked until the FIFO is empty, and an overflow
       flag is kept.
     - ``test=ingress`` (beats before arming, long gaps, STATUS.overflow 0)
   * - R4
     - A loopback or ring reset alone cannot clear flops behind a closed
       gate; with pointers at 6 the reader sees 10 entries after a loopback
       reset.
     - high
     - Each region's enable is forced on during every reset that must clear
       it and for the reset pipeline's depth after it.
     - ``test=resets`` (each reset alone, idle with gates closed and in
       mid-frame, first access after each reset)
   * - R5
     - A full false path on the scan ports in func counts them as
       asynchronous with no bound, which sign-off rejects.
     - high
     - In func, scan_in and scan_out are bounded by a commented
       set_max_delay of 889 ps with set_false_path -hold.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions);
       the whole sign-off of run 006 (sdc, constrained and exceptions in func)
   * - R6
     - A 16-bit 3 x 4 complex map needs 13 multipliers per lane, about
       11,000 cells against 6,000.
     - medium
     - 12-bit bins and coefficients, three multiplications per complex
       product, about ten 12 x 12 multipliers per lane.
     - first synthesis cell count per unit; solve cycles in ``test=workload``
   * - R7
     - Port registers far from the mean clock arrival fail the port skew
       check (within 44 ps of the mean at every corner).
     - high
     - Pass-through rows and tap port flops balanced within 30 ps of the
       mean sink arrival at SS and FF.
     - per-region clock report of run 006 (port registers within 12.4 ps at
       SS, 9.7 ps at FF); sign-off clocks check of run 006
   * - R8
     - With scan_en held at 1 the timer passes no edge through an ICG, so
       shift-mode hold through the gates is never repaired.
     - high
     - The flow's SDC leaves scan_en and scan_mode free; only sign-off's
       modes set them by case analysis.
     - sign-off hold in shift of run 006 (+9.6 ps at FF); ``make scan-shift``
       through all sixteen chains
   * - R9
     - The clock window ignored the 5% OCV it is judged with: 345 ps
       nominal becomes 362 ps late.
     - medium
     - The tree is built for nominal 285 to 333 ps at sinks and 126 to
       171 ps at gates.
     - per-region clock report of run 006 at SS with OCV (sinks 257.5 to
       329.6 ps, gates 131.4 to 177.8 ps)
   * - R10
     - A column of three accumulator SRAMs (95.2 um, over 103 um with
       keep-outs) leaves no room for the pass-through rows.
     - medium
     - Tone SRAMs in two columns of two across the despread channel, the
       leakage SRAM at the channel's south end.
     - floorplan check in CI and on the final layout of run 006 (macros
       inside the core, keep-outs, orientation)
   * - R11
     - A skipped solve never reads the accumulators, so the next chip 0
       pass would wait forever.
     - low
     - A skipped solve releases the interlock for every element.
     - ``test=tapport`` (the frame after a skipped solve is solved)
   * - R12
     - A band or map write between solve and stream would stream the wrong
       band or mix two bands' settings.
     - low
     - Frame set and solve set copies (see S1 and S6).
     - ``test=settings``
   * - R13
     - pt_out_valid is 0 during core reset, so a core reset drops the bus
       for its length.
     - low
     - Kept by design and stated in the interface specification.
     - pass-through checker in every run, core reset in ``test=resets``
   * - R14
     - The setup budget is about 650 ps once skew and scan clock-to-output
       count.
     - low
     - Logic planned for about 550 ps per stage at placement.
     - placed timing at SS in the runs table
   * - R15
     - The SRAM views are typical only; a real SS read is near 300 ps.
     - low
     - Read data registered at the macro; SRAM figures marked as estimates.
     - despread loop slack in the runs table
   * - R16
     - The south edge carries 651 pins; the tap port under the tap table
       crowds M5.
     - low
     - Tap pins spread over at least 40 um on M5 and M7.
     - pin check in CI; global route overflow
   * - R17
     - Hold was planned at FF only, but sign-off also checks SS, where the
       loopback inputs have the least margin.
     - low
     - Hold repaired at both corners.
     - sign-off hold at SS and FF in both modes
   * - S1
     - In continuous mode solve N started after frame N+1 had copied new
       settings, so it stepped band 1 with band 0's errors.
     - high
     - A solve set is loaded from the frame set at each frame's last
       sample; the stream latches its band from it.
     - ``test=settings``
   * - S2
     - With tap_ready as the only load enable, an empty port register never
       loads, and a receiver that waits for tap_valid deadlocks.
     - high
     - The port register loads when tap_ready is 1 or tap_valid is 0;
       tap_valid never waits for tap_ready.
     - ``test=tapport`` (receiver that waits for tap_valid)
   * - S3
     - After a loopback reset, RUN stayed set and the next beat started a
       frame at an arbitrary point of the Walsh code.
     - high
     - A loopback reset clears RUN; STATUS.armed comes back from the
       lb_clk side; the neighbour holds lb_valid low until armed reads 1.
     - ``test=lbreset``
   * - S4
     - Taps cleared by reset or written over the ring were not sent before
       they were stepped, so restored taps were applied twice.
     - high
     - After the reset clear all 256 words are streamed, a ring write
       streams its word, and the block arms only after these streams.
     - ``test=restore``
   * - S5
     - A stream delayed past chip 1 of the next frame changes taps in the
       middle of the measurement and moves correct elements.
     - medium
     - A solve is skipped when a stream is still in progress at the end of
       chip 1 of its frame.
     - ``test=tapport``
   * - S6
     - A frame start could copy a half-written coefficient map.
     - medium
     - COMMIT: the frame set is loaded only when COMMIT is set, which then
       clears.
     - ``test=settings``
