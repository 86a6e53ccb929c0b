.. ==========================================================================
.. r04_trim_write_fix.rst : placement with the trim write fixed
.. ==========================================================================

=======================================
r04 Placement with the trim write fixed
=======================================

The per-burst trim is now written by four registers, each enabled by its own
burst number. The Yosys reading of the ingress and gain units then matched
the RTL over 3,000 random cycles, and all 12 bench runs passed in the
mutation check's run without a mutant. Synthesis, floorplan and placement
were rerun from the same scripts (make place, 8 threads, 8 min 34 s).

.. image:: img/r04_place.png

The report gave these lines.

::

    standard cells (no taps)               101779
    flops                                   14825
    scan flops                              14791
    buffers                                  4144
    SLVT share                                0.0 %
    utilization                              54.5 %
    WNS                                      18.9 ps
    TNS                                       0.0 ps
    worst slack, clk_cfg                    538.0 ps
    worst slack, clk_mac                   1426.7 ps

The worst paths now end in the gain unit's percentile product, 16 cells from
the burst-start flop.

::

    slack depth  startpoint                        endpoint
     18.9    16  u_ingress.burst_start             u_ingress.u_gain.percentile_sum[19]
     24.4    17  u_ingress.burst_start             u_ingress.u_gain.u_search.quantile_held[10]
     67.7     5  u_ingress.u_gain.vga_code[5]      vga_code[5]

The core is 413.10 x 82.62 um (5:1) inside a 418.5 x 83.7 um die, at 54.0%
utilization after the floorplan. The floorplan check passed 12 of 12 rules on
the global placement, and ``signoff run --early`` on it gave lock, placement,
sdc, constrained and exceptions passing in both modes.

Not run: clock tree, routing, hold at any corner, the fast corner, and every
check that needs a routed layout.

The CI checks were each seen to fail once on a bad input. The floorplan check
on a copy of the database with adc_valid moved to the north edge on M5
printed ``FAIL pins adc_valid on M5; adc_valid on the north or south edge`` and
``11 passed, 1 failed``, and exited 1. The search for constraints that match
nothing failed on a log holding
``[WARNING STA-0366] port 'bogus_port' not found.``. The check_setup step was
run on the floorplan database without constraints and reported 411 input
ports with no input delay, which stops the global placement stage.

A clean clone ran ``.ci/run`` in 11 min 33 s with 8 threads (commit 70fe50b,
without the locked folder beside it, so the lock check read N/A there).
