.. ==========================================================================
.. r14_clean_rebuild_signoff.rst : rebuild from an empty build folder with
.. the fixed clock stage, and its sign-off
.. ==========================================================================

==========================================================
r14 Clean rebuild with the fixed clock stage, and sign-off
==========================================================

Runs r13 and r14 together build the block from an empty build folder on a
machine of the project's kind (15 cores of an AMD EPYC, 47 GB). Run r13
started ``make signoff`` in a clean clone of commit 48a5283 with build/
linked to the empty folder /var/cache/bwr-r13, and ran 1_synth to 4_1_scan
before its session stopped in 4_2_cts. Run r14 ran ``make
build/flow/results/6_final.gds`` in a clean clone of commit db316b0
(/work/r14) on the same build folder. Commits 48a5283 to db316b0 change
only README.md and a run record, so every stage key was the same; make
reused 1_synth to 4_1_scan by their content keys and ran 4_2_cts to the GDS.
Sign-off then ran as ``signoff run signoff/bwr.toml --out build/signoff/bwr
--record``, followed by ``make own-checks`` and ``make views``.

It is the first run with the two fixes that run r12's sign-off called for:
the clock stage names its cells apart from their nets (commit 1a3f87a,
FLW-89 on a clash), and a sink moved from an upper tree net goes only to a
leaf within 25 um that drives fewer than 24 sinks (commit 48a5283).

Stage hashes
============

scripts/stage_hashes.sh on the logs of this build and of run r12 gives the
same DEF hash for every stage from 1_synth to 4_1_scan (run r13 had shown
the same), and names 4_2_cts as the first that differs, whose script
changed between the runs.

.. code-block:: text

   3_3_place              1a1b4ba28232df43 same
   4_1_scan               bd44c965f636d624 same
   4_2_cts                e0614a303d8804df DIFFERS c15bbec7e0dbefa3
   first stage that differs: 4_2_cts

Clock stage
===========

The clock stage repeated trial t18 on the same placement exactly (log
4_2_cts.log):

.. code-block:: text

   [INFO FLW-0081] root to head over every tap: 185.1 to 199.6 ps, spread 14.5 ps, budget 170 ps after the root mux
   [INFO FLW-0086] 875 sinks moved from upper tree nets to leaf nets, at most 24 on a leaf
   [INFO FLW-0082] clk_ln over 14499 sinks (estimate): mean 317.5, earliest 305.4, latest 330.1 ps, skew 24.8 ps

=========  =====  =====  =====  =====  =========
Group      Sinks  Mean   Min    Max    From plan
=========  =====  =====  =====  =====  =========
A          2,048  318.7  311.7  322.4  +3.7
B          2,373  318.6  305.9  329.7  +3.6
SRAM pins  28     319.7  312.2  329.1  +4.7
C          8,305  317.0  305.4  326.2  +2.0
D          577    318.4  306.6  324.4  +3.4
clk_cfg    176    322.8  318.7  328.0  +7.8
Ungated    1,168  316.5  310.1  330.1  +1.5
=========  =====  =====  =====  =====  =========

Every group lies within 7.8 ps of the 315 ps plan (target 10 ps), the skew
is 24.8 ps (target 65 ps), and the latest sink, 330.1 ps, misses the clock
stage's 325 ps target by 5.1 ps (RV-20).

Hold buffers by class at the end of the clock stages (4_4_shift,
scripts/hold_buffers.tcl):

===========  =====  =====  =====
Class        r14    r12    r11
===========  =====  =====  =====
Scan         3,102  2,982  2,430
Logic        1,885  1,895  1,423
Flop data    691    628    277
Mixed        469    487    879
SRAM         82     91     211
Output port  0      0      3
Total        6,229  6,083  5,223
===========  =====  =====  =====

Paths across the middle split at 4_4_shift (scripts/split_paths.tcl, func
constraints, placement estimate; setup at the slow corner, hold at the
fast corner; worst path to each endpoint), in ps:

==============  ==================  ==================
Sides           r14 setup / hold    r11 setup / hold
==============  ==================  ==================
West to west    +10.2 / +14.5       +10.7 / +13.0
West to east    +14.1 / +15.1       +24.9 / +15.5
East to west    +35.7 / +48.0       +29.7 / +82.5
East to east    +15.8 / +15.0       +10.3 / +12.1
==============  ==================  ==================

Stages after the clock stage
============================

The following table gives setup and hold at the end of each stage, as each
stage's own timing read it (the clock stages and global route at the slow
corner for setup and both corners for hold, the ECO stages from their
judge of their own extraction, one corner a session), in ps.

===================================  ==================  ==================
Stage                                r14 setup / hold    r12 setup / hold
===================================  ==================  ==================
3_3_place (setup only)               -10.3               -10.3
4_3_repair, before its repair        -45.8 / -64.4       -42.7 / -61.5
4_3_repair                           +11.4 / +12.6       +11.0 / +12.7
4_4_shift (shift hold)               +14.5               +14.8
5_1_grt, before its repair           -172.3 / -7.4       -238.8 / -3.3
5_1_grt                              -21.3 / +0.7        +10.5 / +4.7
5_3_eco_shift, round 1, func         -27.6 / +9.6        -21.0 / +7.3
5_3_eco_shift, round 2, shift hold   +9.2                \-
5_4_eco_func                         +4.3 / +10.7        +9.3 / +10.2
5_5_eco_setup                        +19.0 / +10.4       +24.2 / +9.6
Sign-off, worst mode and corner      +19.0 / +10.4       not valid (r12)
===================================  ==================  ==================

Global routing found 1,319 endpoints with hold misses after its setup
repair and inserted 1,345 hold buffers, where run r12's found 1,168 and
inserted 14; its setup repair then ended at -21.3 ps where run r12's
reached +10.5 ps. Global routing had no overflow (GRT-0096, 25.7% of the
resources used, 791,422 um of wire); detailed routing ended with no
violation in 45 min (615,380 um, 1,035,156 vias).

The ECO stages ran as follows (make_r14.log, judge logs 5_*_judge.log):

=============  ==========================  ==========================================
Stage          Changes                     Judge on its own extraction (ps)
=============  ==========================  ==========================================
5_3_eco_shift  round 1: 33 cells, routed   round 1: shift hold +9.62 (FF) met; slew
               in full (54 min)            MISS, 2 pins: out_data[237]/D 327.2 ps and
                                           _112366_/Y 322.6 ps (limit 320, after the
                                           repair's 288 ps margin); func setup -27.60
                                           on 17 endpoints, not judged here
               round 2: 5 cells, routed    shift: every check met, hold +9.24 (FF)
               incrementally (32 min)
5_4_eco_func   103 cells, routed           func: setup +4.32 (SS), hold +10.70 (FF);
               incrementally (31 min)      shift met
5_5_eco_setup  21 cells, routed in full    func: setup +19.01 (SS), hold +10.39 (FF);
               (54 min)                    shift met; 5_6_eco_vt: no swap, met
=============  ==========================  ==========================================

5_3_eco_shift is the first real stage to need a second round: routing in
full moved two pins over the slew limit that its repair had left at the
288 ps margin, the judge failed them, and the second round repaired and
routed them. The judge and round logic had run before only against CI's
stand-in router.

Sign-off
========

``signoff run signoff/bwr.toml --out build/signoff/bwr --record`` on the
routed database and GDS (log signoff_record.log) ended SIGNOFF FAIL on one
check, clocks; every other check passed or was not applicable (rebuilt,
frozen and antenna N/A). Slack passed 42 of 42 items (both modes, SS, TT and
FF), and gatesim, equiv, rtl, structure, crossings, power, ir and
parasitics, which run r12's name clash had failed, pass.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1223 s
           fail slew/func/TT: 82.851 ps (at most 60), u_wander_restore.u_delay_line.out_data[98]$_DFF_P_/CLK; 41 of 14879 pins over
           fail slew/shift/TT: 82.851 ps (at most 60), u_wander_restore.u_delay_line.out_data[98]$_DFF_P_/CLK; 41 of 14879 pins over

The cap on moved sinks (24 on a leaf within 25 um) did not cure the clock
slew at TT: run r12 had 23 pins over at up to 73.7 ps, this run has 41 at
up to 82.9 ps. The worst pin's leaf, clknet_4_1__leaf_clk_b_clone_5 below
head B3, is a BUFx16f with 24 loads whose sinks spread over 31.8 x 28.6 um
(x 157.2 to 189.1, y 2.7 to 31.3 um), among the SRAM macros of the south
row, so its routed wire runs round the macros. 698 of the 957 clock nets
have 20 to 24 loads. The cause is therefore the leaf's extent in the
macro channels as well as its load; a leaf needs a bound on its span
there, or the moved sinks a bound on the span they add, and the clock
stage cannot read the typical corner's slew to judge it. This is not yet
fixed, and a fix needs the stages from 4_2_cts on again (about 4 h 45 min
to GDS on this machine).

Routed clock latency
====================

``make own-checks``: scan-shift PASS (16 chains of 925 and 926 flops, every
flop held), fourstate PASS, cell-mix PASS (111,182 standard cells, SLVT
1.4%, utilization 58.5%), vga-latency PASS (12 cycles), clock-latency FAIL
on the insertion alone. The report (build/flow/reports/clock_latency_SS.txt,
the slow corner with the 5% derate, on the extracted layout) gives:

==========================================  ==============  ======  ============
Figure                                      r14 routed      Limit   r11 routed
==========================================  ==============  ======  ============
clk_ln insertion (latest sink)              357.8           350     365.3
clk_ln skew over every sink                 44.7            80      130.9
clk_ln mean over every sink                 327.8           \-      \-
Groups from the 315 ps plan                 +11.9 to +19.6  25      -13.1 to
                                                                    +31.0
clk_cfg insertion                           341.3           420     333.9
Port registers from the mean                +0.7 to +2.1    35      40.6 to 43.1
Flops behind the regional gates             89.6%           85%     89.6%
Enable setup, worst (SS, TT, FF)            171.1, 378.1,   0       \-
                                            488.4
Enable hold, worst (SS, TT, FF)             190.5, 139.8,   0       \-
                                            109.4
==========================================  ==============  ======  ============

Group means (ps): A 329.8, B 328.6, C 326.9, D 329.8, clk_cfg 334.6,
ungated 327.9, SRAM pins 331.2. The routed distribution reached the taps
at 195.3 to 212.2 ps, 10 to 13 ps later than the clock stage's estimate
(185.1 to 199.6 ps), which RV-23 expected. The latest sink, 357.8 ps, is
in head B2, whose tree spreads 37.9 ps (320.0 to 357.8), over the 35 ps
budget; without that head the latest sink is C2's 349.1 ps. The insertion
misses its limit by 7.8 ps: 5.1 ps of it was already in the clock stage's
estimate (RV-20), and the rest is the routing drift of the distribution and
the B2 tree.

Hand-off views
==============

``make views`` ran on run r14's database after the own checks and ended
without error (log views.log): GDS 158.8 MB, LEF 0.16 MB, netlist 13.8 MB,
SPEF 159.7 MB a corner, Liberty 0.55 MB a corner, SDC of both modes, and
the latency report (the same CLOCK LATENCY FAIL as the own check). They
are not a release, since the layout is not signed off. The abstract
against the full layout (abstract_compare.rpt, eleven port paths, abstract
slack less layout slack) gives, in ps:

======  ================  ================
Corner  Setup (ps)        Hold (ps)
======  ================  ================
SS      -27.8 to +31.2    -16.8 to +46.5
TT      -18.1 to +22.9    -14.7 to +34.6
FF      -12.6 to +18.4    -14.0 to +27.8
======  ================  ================

The largest hold difference, 46.5 ps (fec_hard[0] at SS), is 1.7 ps over
run r09's 44.8 ps, which doc/integration.rst gives as the margin for port
paths timed on the abstract; that document was not brought to this run.

Pictures
========

.. image:: img/r14_overview.png

.. image:: img/r14_clock.png

The clock nets: the distribution along y 50 um, the heads at the eight tap
points, and the trees below them, with leaves among the SRAM macros of the
south row.

.. image:: img/r14_congestion.png

Global routing's congestion map, with no overflow.

.. image:: img/r14_final.png

Not run or open
===============

- Sign-off fails on clock-pin slew at TT (41 pins, up to 82.9 ps against
  60). The cause is named above; the fix is not built.
- The clk_ln insertion misses its 350 ps limit by 7.8 ps; skew, groups,
  clk_cfg, port registers and enables meet theirs.
- ``make views`` ran on this database (section "Hand-off views");
  doc/integration.rst was not brought to this run, and no release 1.2 is
  made, since the layout is not signed off.
- Repeatability across machines was not tried; on this machine run r13 and
  r14 repeat run r12 up to 4_1_scan.
