002: first GDS and first full sign-off
======================================

With the SRAMs between tracks (run 001), the flow reached GDS with no router
violations, and the ECO stage found little to do: setup +22.5 ps at SS on the
extracted layout, and one pass-through input 0.4 ps short of hold, which it
mended. The full sign-off run then failed on four separate causes. Bench,
coverage, mutants, DRC, LVS, routing, placement, clocks and the goal passed.

Failures
--------

::

  ERROR rtl          error run: yosys exited with 1: .../layout/final.v:209892: ERROR: Cannot add cell
                     `\clk_trunk_center' because a signal with the same name was already created
  FAIL  parasitics   fail SS: 9 of 58107 loaded nets have no or partial parasitics (unrouted or open?):
                     clk_trunk_center, clk_trunk_config, clk_trunk_correlate, ...
  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
  FAIL  slack        fail hold/shift/SS: -0.046494 ns (at least 0), ring_rst_n to
                     u_ring_reset_core_sync.u_sync.sync_stage1$_DFF_P_/D; 3 of 18734 endpoints miss
                     fail output_hold/shift/SS: -0.037234 ns (at least 0), u_ring_node.ring_out_data[8]$_DFF_P_/QN
                     to ring_out_data[8]; 17 of 683 endpoints miss

The errors of rtl, structure, crossings, equiv, power, ir and the final
netlist's gate simulation all had the first cause. The project's own clock
check failed too::

  FAIL pass-through window (243.5 to 289.3 ps, within 250 to 350)

Diagnosis and fixes
-------------------

Names. The trunk script gave each of its nine buffers an output net of the
same name. DEF accepts that, but a Verilog netlist cannot declare a wire and
an instance of one name, so every check that reads the final netlist stopped,
and the SPEF lost those nets. The nets are now named ``<buffer>_net``.

scan_clk. The three clock muxes were the only loads of the scan_clk port, and
no step of the flow buffers a clock port. The trunk script now puts a BUFx4
next to the scan_clk pin that drives the three muxes.

Shift-mode hold. The flow SDC gives the reset pins no hold check and times
the ring ports on ring_clk. In shift mode both are on scan_clk, whose mean
arrival (355 ps at SS) is set by the core_clk tree, while the ring flops
see scan_clk through the short ring tree. The flow never saw these paths, so
the ECO now switches to the shift-mode SDC after its main repair and repairs
hold once more. We take a few more buffers than sign-off needs, because the
ECO session loads both corners and reads the mean arrival slightly
differently (-111 ps on ring_out_data[8] against -37 ps at sign-off).

Pass-through clock window. Routed M5 clock wires are faster than the
placement estimates that the balance step works from, so the ungated branch
came out about 40 ps earlier than planned. The ECO now pads the ungated root
until the earliest pass-through flop reaches 300 ps late at SS, which is
about 258 ps early.

Note that the flow's results were rebuilt in place while this run's DRC
check was going. That check had read the GDS before, and run 004 repeats it.

Figures
-------

==========================  =========
figure                      run 002
==========================  =========
setup, func SS              +29.7 ps
hold, func SS / FF          +27.3 / +5.6 ps
setup, shift SS             +4263 ps
hold, shift SS / TT / FF    -46.5 / -40.4 / -40.2 ps
core_clk skew (own check)   58.9 ps
gate arrival (own check)    121.3 to 148.2 ps
router and DRC violations   0 and 0
cells (no fill or taps)     54,455
cell area                   7,991 um2
utilization                 61.1 %
==========================  =========
