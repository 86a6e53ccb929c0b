.. ==========================================================================
.. r09_post_route_eco.rst : post-route ECO stages on run r08's routing
.. ==========================================================================

===================================
r09 Post-route ECO stages
===================================

Run r09 is run r08 with two ECO stages added after detailed routing, at
flow commit 0f1907a. Every stage up to detailed routing (5_2_route) is run
r08's: their inputs are unchanged, so the build folder build/flow_r09 began
as a copy of run r08's, whose stage key files were renamed to the new folder
and kept their dates, and only the new stages and the final stage ran. `signoff run signoff/bwr.toml -D flow=build/flow_r09
--record` judged the result in both modes at SS, TT and FF: SIGNOFF PASS.

New stages (flow/eco.tcl, with flow/eco_shift.tcl and flow/eco_func.tcl):

- 5_3_eco_shift: hold at both corners under the shift constraints.
- 5_4_eco_func: slew (10% margin), setup (30 ps margin) and hold (10 ps
  margin) at both corners under the functional constraints.

Each reads its input's parasitics from flow/extract.tcl (OpenRCX with the
platform's rules and via resistances, in a session of its own), repairs
with OpenROAD's resizer inside an incremental global route, legalizes only
new and resized cells (all others locked), removes the wires of every net
that they touch, and routes again with the detailed router. Each ends by
extracting its saved database and reporting the figures again.

Causes found
============

Four findings decided the shape of the stages. Tries t1 and t2 ran on run
r08's routing; t3 and t4 each ran both stages to their end.

=====  ==========================================  ==============================================
Try    Tool's lines or finding                     Cause and fix
=====  ==========================================  ==============================================
t1     Shift-mode ECO on run r08's routing:        OpenSTA passes no clock edge through an ICG
       ``worst slack min 10.10``, ``No hold        cell whose CLK to GCLK arcs carry the when
       violations found``, where sign-off          condition "(ENA) + (!ENA * SE)" once SE is held
       reported -41.3 ps on 85 endpoints.          at 1, as test_mode holds it in shift mode. The
                                                   registers behind every regional gate (89.6% of
                                                   the flops) were untimed in the flow's shift
                                                   mode, also in run r08's shift repair stage.
                                                   The ECO reads a copy of the sequential views,
                                                   made in the build folder, in which the 20 ICG
                                                   timing arcs of each view lose that condition.
                                                   With it, a session at FF alone read -41.32 ps
                                                   on 85 endpoints, as sign-off did; the
                                                   two-corner ECO session reads -42.48 ps.
t2     Detailed routing after the repair:          The stage had extracted the routed database
       ``Completing 50% with 1122600               in its own session before the repair, which
       violations``, 48 GB resident; stopped.      rewrote the wires and dropped the detailed
                                                   router's patches on every net. Extraction
                                                   now runs in a session that saves nothing
                                                   (results/STAGE.spef).
t3     Functional ECO: the repair read +15.0 ps    With no parasitics source named, the resizer
       of setup with ``[WARNING EST-0027] no       timed every net that it changed with wire-load
       estimated parasitics. Using wire load       models, which give no wire. The global-route
       models.``; extraction of the routed         source stopped with ``[ERROR RSZ-0074] Failed
       result found -32.9 ps on 4 endpoints.       to build tree from global routes``; the
                                                   placement source (Steiner trees) ran, and the
                                                   setup margin rose from 15 to 30 ps.
t4     Functional ECO with the placement source:   The platform's signal wire values (0.0323 kohm
       the repair read +30.6 ps, extraction of     and 0.173 fF per um) are low. On the 11 longest
       the routed result found -10.2 ps on 5       nets of the worst path, extraction gave 139.1 fF
       endpoints (group_low_sum[84], from          of wire and the estimate 98.3 fF (1.42 times),
       ing_data[179]).                             and the path read +99.2 ps on the estimate
                                                   against -10.2 ps extracted. Routed wire is 1.17
                                                   times the placed Steiner length (625,869
                                                   against 534,345 um in run r08). Both ECO stages
                                                   now time changed nets with the capacitance
                                                   scaled by 1.42 and the resistance by 1.17, and
                                                   ran again from run r08's routing.
=====  ==========================================  ==============================================

The generator of the ICG views stops the stage when a sequential view holds
no such arc. Given its own output, which has none left, it stopped with
``[ERROR FLW-0060] /tmp/neg_good.lib: no ICG timing arc with a when
condition``. Its output differs from the kit's view only in the 20 removed
lines.

ECO stages
==========

The final stages, at flow commit 0f1907a, from run r08's routing. Each
figure is the ECO session's own, on its extraction before the repair and on
a new extraction of its saved database after routing (worst over the slow
and fast corners).

========================  ==================  ==================
Figure                    5_3_eco_shift       5_4_eco_func
========================  ==================  ==================
Mode                      shift               func
Setup before, after       +308.8, +308.5 ps   -34.8, +2.9 ps
Setup endpoints below 0   0, 0                13, 0
Hold before, after        -42.5, +8.2 ps      +10.3, +2.8 ps
Hold endpoints below 0    85, 0               0, 0
Slew pins over 320 ps     7, 7                7, 0
Repair                    346 hold buffers,   28 slew buffers and 4
                          3 resized           resized; setup: 111
                                              resized (90 to a faster
                                              Vt), 17 buffers, 13 pin
                                              swaps, 1 clone; 1 hold
                                              buffer
Cells changed, nets       349, 657            153, 335
Detailed routing          25 min 55 s, peak   23 min 21 s, peak
                          44.3 GB, 502        44.2 GB, 1,770
                          markers after the   markers after the
                          first pass, 0 at    first pass, 0 at
                          the end             the end
Stage time                34 minutes          32 minutes
========================  ==================  ==================

Both routings ended without a violation on 12 threads. The detailed router
reworks the whole strip in its first pass even for a few hundred changed
nets, so each round costs about as much as the first routing. The finish
stage and the GDS took 43 seconds.

Sign-off
========

`signoff run signoff/bwr.toml -D flow=build/flow_r09 --record` ran whole. Its
first run failed only on the pending rows bwr:slack and bwr:electrical, under
which nothing failed any more:

::

    FAIL  electrical   13 of 14 items passed
      fail pending/*: nothing fails under the pending row bwr:electrical: remove the row
    FAIL  slack        42 of 43 items passed
      fail pending/*: nothing fails under the pending row bwr:slack: remove the row
    SIGNOFF FAIL bwr (not signed off): 26 passed; failed: slack, electrical

With both rows removed, the second run, on the same database, gave:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF PASS bwr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run r09 is signed off.

The worst items, from report.json:

::

    setup/func/SS   +2.914 ps  u_ingress.ing_data[23]$_DFF_P_/QN to
                               u_wander_restore.u_wander.u_record.group_high_sum[6]$_SDFF_PN0_/D
    hold/func/FF    +2.765 ps  u_wander_restore.u_delay_line.stage_word[273]$_DFF_P_/QN to
                               ...g_bank[0].g_slice[4].u_sram.u_macro/wdata_in[17]
    hold/shift/FF   +2.765 ps  the same path
    hold/shift/SS   +29.6 ps   match_data[3][105] to the delay line's stage_word[287] SI pin
    slew/func/SS    0 pins over; worst _110239_/B 294.5 ps (at most 320)
    port_skew/func/FF/clk_ln  44.8 ps (at most 48.2)
    drop/VDD 2.17 %, drop/VSS 2.72 % (at most 3)

=======================================  ==============  ==============
Figure                                   r08             r09
=======================================  ==============  ==============
Setup slack, worst mode and corner       -35.4 ps        +2.9 ps
Hold slack, worst mode and corner        -41.3 ps        +2.8 ps
Hold endpoints missing (shift FF)        85              0
Pins over the slew limit (SS)            7               0
Clock-pin slew at TT (limit 60 ps)       43.1 ps         43.1 ps
Port-register skew, clk_ln at FF         44.7 ps         44.8 ps (48)
Static IR drop, VDD and VSS              2.17%, 2.72%    2.17%, 2.72%
Placed standard cells (make cell-mix)    111,037         111,433
SLVT share                               1.6%            1.6%
Hold buffers in the final database       7,295           7,645
Utilization (make cell-mix)              58.5%           58.6%
Wire length                              625,869 um      626,685 um
Power at TT, workload run                170.7 mW        170.7 mW
=======================================  ==============  ==============

The functional stage repaired setup to +23.9 ps on its estimate (three
endpoints stayed under the 30 ps margin), and extraction left +2.9 ps: with
the calibrated wire values the estimate of changed nets still reads about
21 ps optimistic on the worst path. Setup and hold are closed with less than 3 ps to spare at the
slow and fast corner.

Hold buffers
============

scripts/hold_buffers.tcl on the final database, by the class of the pins
that each buffer drives:

=============  ======  ======
Class          r08     r09
=============  ======  ======
scan input     3,316   3,317
flop data      553     602
SRAM input     257     257
logic          2,206   2,504
mixed          963     965
total          7,295   7,645
=============  ======  ======

The shift-mode stage added 346 buffers on the AXI inputs and their register
paths (flop data and logic), the functional stage one.

Clock tree
==========

The ECO stages change no clock net. The own latency report (make
clock-latency) reads as in run r08 within 0.4 ps:

::

    clk_ln insertion (latest sink)          361.5 ps   limit  350.0
    clk_ln skew over every sink             126.5 ps   limit   80.0
    clk_cfg insertion (latest sink)         331.4 ps   limit  420.0
    adc -39.1 ps from the mean, vga -40.7, cfg_sync +42.7, fec +39.6 (plan 35)
    group D +26.1 ps, ungated +25.9 ps from plan (window 25)
    flops behind regional gates              89.6 %    limit   85.0
    CLOCK LATENCY FAIL

The project's own scripts on the r09 layout:

=========================  =========  ==========================================
Script                     Result     Figures
=========================  =========  ==========================================
make scan-shift            PASS       16 chains of 925 and 926 flops
make fourstate             PASS       no control output unknown after reset
make clock-latency         FAIL       as above
make cell-mix              PASS       SLVT 1.6%, utilization 58.6% (start 54%)
make vga-latency           PASS       12 cycles (limit 12)
=========================  =========  ==========================================

Pictures
========

The placement and congestion pictures are run r08's (runs/img/r08_place.png,
runs/img/r08_congestion.png), since the ECO stages come after them. The
routed strip, its clock nets and the voltage map of r09:

.. image:: img/r09_final.png

.. image:: img/r09_clock.png

.. image:: img/r09_ir.png

Still open
==========

- The clock latency report (insertion, skew, port-register offsets and two
  region windows), with run r08's tree, listed in signoff/pending after
  three trunk designs.
- The flow's earlier stages still time the ICG cells with their when
  condition and the signal wires with the platform's values: the shift
  repair stage before routing sees no gated register, and global routing
  reads setup about 45 ps better than extraction. Both are left for the
  next full run; the ECO stages close the difference on this layout.
- Not run: an own clock-slew measurement (the SDC sets no clock-path slew
  limit), a DRC of two abutted copies and a top-level use of the LEF.
- Added after run r10: the whole flow from a clean checkout on another
  machine of this kind gave other stage results than run r08's from the
  clock stage on, so this run's figures do not repeat there
  (runs/r10_clean_rebuild.rst).
