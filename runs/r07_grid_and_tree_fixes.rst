.. ==========================================================================
.. r07_grid_and_tree_fixes.rst : second routed strip and sign-off run
.. ==========================================================================

==========================================
r07 Power vias, leaf clusters and hold fix
==========================================

Run r07 took the r06 netlist through the flow again at commit ddcdd8c, with
the fixes that r06 called for. The GDS was streamed after the log-folder fix of
the next commit. `signoff run signoff/bwr.toml --record` then ran whole in
both modes at SS, TT and FF (19 minutes) and wrote runs/signoff.csv.

Changes from r06:

- Power grid: M7 straps of 0.544 um every 6.4 um join M6 to M8. They replace
  the M5-to-M8 via stacks, whose M6 pads were 1.6 um tall.
- Trunk rule: double spacing only. A double width is an even multiple of the
  M4 and M5 minimum width, which the deck bars.
- Leaf clusters: 20 sinks within 25 um, in place of 30 within 40 um.
- Global route: hold repaired to 15 ps with no buffer cap, and slew with a
  15 ps margin. A first try at 20 ps reopened 8,067 endpoints and was stopped
  after 20 minutes in the incremental router.
- Scan ports: a functional-mode budget in signoff/bwr.toml.

Layout
======

Global routing had no overflow (20.5% of the resources used, 38.4% on M2).
Detailed routing took 32 minutes on 12 threads and ended with no violation.
The pictures show the routed strip, its clock nets and the congestion map.

.. image:: img/r07_final.png

.. image:: img/r07_clock.png

.. image:: img/r07_congestion.png

Sign-off
========

::

    OPEN  slack        39 of 42 items passed
      fail hold/func/FF: -0.00096 ns (at least 0), adc_data[268] to u_ingress.sample_data[268]$_DFF_P_/D; 1 of 30572 endpoints miss
      fail hold/shift/TT: -0.007101 ns (at least 0), axi_rready to u_axi_regs.axi_rvalid$_SDFF_PP0_/D; 12 of 30612 endpoints miss
      fail hold/shift/FF: -0.016634 ns (at least 0), axi_araddr[3] to u_axi_regs.read_index[1]$_DFFE_PN_/D; 57 of 30612 endpoints miss
    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 4 pins over; worst u_wander_restore.u_delay_line.stage_word[70]$_DFF_P_/D 0.3286 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
      fail drop/VDD: 12.16 % (at most 3), 85.1 mV at _113595_ (153.306, 7.83)
      fail drop/VSS: 18.762 % (at most 3), 131 mV at clkbuf_4_14__f_clk_b (134.028, 24.3)
    OPEN  rtl          3 of 6 items passed
      fail registers: 1995 of 14364 registers' next states differ from the RTL
    SIGNOFF FAIL bwr (not signed off): 21 passed; failed: drc, clocks, sdc, record;
      open: rtl, ir, slack, electrical

drc, clocks, sdc and record failed only because their rows of the r06
pending list were still there. Each passed all its own items, so the rows
are removed. The following table compares the two runs.

=======================================  ==============  ==============
Figure                                   r06             r07
=======================================  ==============  ==============
Setup slack, worst mode and corner       +5.9 ps         +52.8 ps
Hold slack, worst mode and corner        -45.8 ps        -16.6 ps
Hold endpoints missing (func FF)         323             1
Pins over the slew limit (SS)            31              4
Clock-pin slew at TT (limit 60 ps)       154.5 ps        56.6 ps
Judged DRC markers                       397             0
Static IR drop, VDD and VSS              17.0%, 23.5%    12.2%, 18.8%
Placed standard cells                    115,883         117,513
Hold buffers (clock stage, global rte)   12,122, 1,157   12,995, 1,661
Utilization (sign-off)                   58.5%           59.1%
Wire length                              572,914 um      540,295 um
Power at TT, workload run                167.5 mW        170.6 mW
=======================================  ==============  ==============

The remaining hold misses are port paths. In shift mode the AXI inputs keep a
0 ps minimum input delay against the mean clk_shift arrival and reach flops
that are clocked later. In functional mode adc_data[268] misses by 1 ps. The
four slew misses are nets out of x1 flops in the delay line's staging words.

The project's own scripts on the r07 layout:

=========================  =========  ==========================================
Script                     Result     Figures
=========================  =========  ==========================================
make scan-shift            PASS       16 chains of 924 and 925 flops, 26 lockups
make fourstate             PASS       no control output unknown after reset
make clock-latency         FAIL       clk_ln 446.5 ps (350), skew 111.2 ps (80),
                                      groups 373 to 399 ps against 310 ps;
                                      clk_cfg 393.4 ps (420) and gated share
                                      89.6% pass
make cell-mix              PASS       SLVT 0.8%, utilization 58.6% (start 54%)
make vga-latency           PASS       12 cycles (limit 12)
=========================  =========  ==========================================

Still open
==========

- The clk_ln insertion, skew and trunk plan are still missed. Trunk and tree
  split, from the latency report: about 44 ps of root, 59 to 172 ps of
  trunk, and 72 to 185 ps of region tree.
- The static IR drop of a single bump row.
- The rtl equivalence, where synthesis left arrays as unnamed flops.
- Hold on port paths.
- The four slew pins.

Not run: sign-off's DRC on the 302 windows it did not draw, and an own
clock-slew measurement, since the SDC sets no clock-path slew limit.
