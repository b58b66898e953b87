032: release 4.0's leaf gates moved to their arrivals
=====================================================

Run 032 rebuilt release 4.0's layout twice from the clock tree on, in a
clone with its own build folder, to put the leaf gates' sinks back among the
region's, and judged each routed layout with the project's clock check
(``make GRADE=lowpower finish check-clock-targets``).

First, at deef712, the held result's gate moves beside the despread gate and
takes its output with a stub, at the drive that brings its flops' mean to the
region's. Taking it straight from the gate where it stood, 20 ps away, had
loaded the gate and made the whole region 20 ps late at placement. Second, at
ec15a79, the port gates may hang straight from the feed buffer, at the drives
that put the SRAM pins 10 ps ahead of the region's mean flop arrival, as in
release 3.1.

==========================================  ========  ========  ========
figure at SS, routed                        run 031   deef712   ec15a79
==========================================  ========  ========  ========
latest core_clk sink (ps)                   332.9     318.9     322.9
skew over all core_clk flops (ps)           79.4      59.3      60.5
held flops, latest (ps)                     332.9     317.5     322.3
SRAM clock pins, late (ps)                  310.6 to  311.4 to  297.6 to
                                            314.7     315.4     307.9
mean late arrival at the flops (ps)                   313.5     314.9
hold buffers                                5,581               4,929
==========================================  ========  ========  ========

Release 3.1's SRAM clock pins arrive at 293.0 to 296.5 ps against a mean of
304.5 ps. The second layout's pins are 7 to 17 ps ahead of its mean. The
sign-off did not run on either layout.
