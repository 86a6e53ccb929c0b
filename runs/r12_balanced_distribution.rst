.. ==========================================================================
.. r12_balanced_distribution.rst : clean rebuild with the balanced clock
.. distribution
.. ==========================================================================

==================================================
r12 Balanced clock distribution, clean rebuild
==================================================

Run r12 builds the block from an empty build folder in a clean checkout
(/work/r12, build/ linked to /var/cache/bwr-r12), on a machine of the
project's kind with 15 cores of an AMD EPYC and 47 GB. It is the first run
with the balanced clk_ln distribution of plan section 10, with the stages
before routing reading the ICG views without the when condition, with scan
chains that end on the clk_ln tree, with a global placement that repeats,
and with ECO stages that judge their own extraction in both modes. Stages
1_synth to 4_1_scan ran at commit 9f7086a and stages from 4_2_cts on at
commit 5bd64a3, whose flow files for those stages are the same; the ECO
stages ran at commit e6f1b10.

Why the rebuild of run r11's flow failed
========================================

A rebuild of commit f32820f from an empty build folder on another machine
of this kind (15 cores of an Intel Xeon with AVX-512) stopped after 4 h 16
min in 5_6_eco_vt:

.. code-block:: text

   ECO after: mode func
   worst slack max -2.81
   worst slack min -100.77
   [ERROR FLW-0093] after the swaps: 0 pins over the margin, 0 over the limits,
   setup -2.8097246863728365 ps, hold -100.77430596966056 ps

Three causes were found, and each is fixed at its cause.

1. Scan chains 3 and 4 ended on u_mac_if.desc_port_data flops, clocked by
   clk_mac, while scan_out carries the FEC budget on clk_ln in the func mode
   (scan_out[3] hold -100.29 ps). The stitch stage now moves a band's
   eastmost clk_ln flop to the chain's end when no clk_ln flop lies east of
   its clk_cfg and clk_mac flops, and stops with FLW-64 when a chain ends
   elsewhere (flow/scan_rules.tcl). SCAN_BREAK_CHAIN=3 on run r10's
   placement stopped the stage with ``scan rule: chain 3 ends on
   u_mac_if.u_desc_fifo.storage\[3\]\[9\]$_DFFE_PP_, clocked by
   clk_mac_root``; without it the chains equal run r10's, and CI runs the
   rule on good and bad chain orders (make scan-rules-test).
2. The ECO stages handed misses on: 5_3_eco_shift passed shift hold at
   -9.41 ps and 17 pins over the slew limit, and 5_4 and 5_5 passed setup
   misses. Each ECO stage now judges its own extraction in both modes, one
   corner a session, repeats repair and routing from its routed result
   while it improves (at most three rounds), and stops make with the
   figures when it cannot meet its targets (flow/eco_stage.sh,
   flow/eco_judge.tcl, flow/eco_judge.py; CI: make eco-stage-test).
3. The stages did not repeat. Each stage now writes a content hash of its
   result (DEF) with its cells, area and slack to its log, and
   scripts/stage_hashes.sh lists them or names the first stage where two
   builds differ. A rebuild of commit f32820f on this machine matched run
   r10's results up to 2_6_scan and parted at 3_1_global_place, and two
   runs of 3_1 from the same 2_6 database on this machine, at 8 threads,
   parted as well: 68,326 against 68,337 instances in the top-level region
   (GPL-0006). The region search of flow/global_place.tcl kept its votes in
   Tcl arrays keyed by database handles, whose text is a memory address, so
   the order of its sums and ties changed from run to run. It now keys
   cells by name and visits them in sorted order; two runs of the new 3_1
   from run r12's 2_6 gave the same database (sha256 db46a929...), and a
   second build from an empty folder at commit 48a5283 (r13) gave the same
   stage hashes as run r12 for every stage from 1_synth to 4_1_scan
   (scripts/stage_hashes.sh on the two log folders). Whether
   the other machine's vector unit changes any later stage could not be
   tried here; the stage hashes in the logs will show it.

Balanced distribution
=====================

Plan section 10 gives the structure: an express route from the root mux to
the middle of the core, binary splits to eight tap points at equal wire
length and buffer count, the gates and their clones at the taps as the
distribution's last stage, trees below them, the SRAM clock pins on leaves
of their band's region B head, the ungated sinks on a head of their own,
and one planned latency for every sink. flow/clock_tree.tcl builds it, and
CLOCK_TRIAL stops the stage after the distribution ("distribution"), after
the fullest band's trees ("band"), or before the database is saved
("full"), for trials.

The distribution was built and estimated alone first, then the trees of
band 5, which holds the most sinks, then every band. The trials that
decided the structure are listed in section "Clock-stage trials". Run r12's
own clock stage gave the following figures, in ps at the slow corner with
the 5% derate, against the estimates that run r11's stage gave for its
serial trunk (its routed figures in brackets).

=======================================  ==================  ==========================
Figure                                   r12 (clock stage)   r11 (clock stage, routed)
=======================================  ==================  ==========================
Root mux to the heads                    185.1 to 199.3      151.8 to 227.8
Latest sink (target 325, limit 350)      330.3               not reported (365.3)
Skew over every clk_ln sink (65, 80)     24.9                not reported (130.9)
Groups from their plan (10, 25)          -0.5 to +6.2        -5.0 to +22.2 (-13.1 to +31.0)
Port registers from the mean (35)        within 10           (-43.1 to +43.1)
Heads                                    23                  12
=======================================  ==================  ==========================

The distribution reached the heads 184.6 to 193.3 ps after the edge before
any tree, a tap mismatch of 8.7 ps, and 185.1 to 199.3 ps once legalized.
The tree builder left 1,361 sinks on the nets above its leaves, which the
stage moved to leaves. Ten heads took a delay cell (21.5 to 35.9 ps) and
C0 two. The latest sink, 5.3 ps over the clock-stage target, is in head
B2, whose tree's branches differ by about 10 ps; the routed own report
judges the 350 ps limit.

The following table gives each group at run r12's clock stage (log
4_2_cts.log, FLW-79).

=========  =====  =====  =====  =====  =========
Group      Sinks  Mean   Min    Max    From plan
=========  =====  =====  =====  =====  =========
A          2,048  318.6  307.5  322.4  +3.6
B          2,373  318.1  305.3  330.3  +3.1
SRAM pins  28     318.9  309.7  329.1  +3.9
C          8,305  316.9  305.4  326.2  +1.9
D          577    318.2  309.5  324.1  +3.2
clk_cfg    176    321.2  319.2  323.5  +6.2
Ungated    1,168  314.5  309.9  319.3  -0.5
=========  =====  =====  =====  =====  =========

Hold buffers by class at the end of the clock stage (4_4_shift,
scripts/hold_buffers.tcl), against run r11's 4_4_shift:

===========  =====  =====
Class        r12    r11
===========  =====  =====
Scan         2,982  2,430
Logic        1,895  1,423
Flop data    628    277
Mixed        487    879
SRAM         91     211
Output port  0      3
Total        6,083  5,223
===========  =====  =====

Run r12's clock stages time the registers behind the gates in shift mode
already (the ICG views without the when condition), which run r11's left to
its shift ECO, and paths across the middle split share only the express
route. The SRAM class falls from 211 to 91 with the SRAM clock pins at the
staging registers' latency.

Paths across the middle split were read at the end of the clock stage
(4_4_shift, func constraints, placement estimate) with
scripts/split_paths.tcl, which takes the worst path to every endpoint and
sorts it by the sides of its launch and capture flops, setup at the slow
corner and hold at the fast corner, in ps:

==============  ==================  ==================
Sides           r12 setup / hold    r11 setup / hold
==============  ==================  ==================
West to west    +10.4 / +14.8       +10.7 / +13.0
West to east    +15.0 / +15.0       +24.9 / +15.5
East to west    +38.2 / +48.0       +29.7 / +82.5
East to east    +13.2 / +15.0       +10.3 / +12.1
==============  ==================  ==================

About 770 endpoints of each kind have their worst path across the split.
Every class keeps its repaired margin; the crossing paths lose no more than
the rest, since run r12 puts both ends at the same plan and run r11 put the
east end up to 45 ps later.

Clock-stage trials
==================

Every trial ran the clock stage with CLOCK_TRIAL set, which stops before
the database is saved, on run r10's placed and stitched database (stage
4_1, restitched by the new rule), at 4 to 8 threads. Latencies are the
stage's estimate at the slow corner with the 5% derate, in ps.

=====  ==============================================  =================  ===================================================
Trial  Change                                          Result             Reading
=====  ==============================================  =================  ===================================================
t1     Distribution alone: root mux driving a 69 um    heads at 230.9     The root mux took 56.6 ps (an AO22x2 into a long
       express segment, three BUFx16f levels, heads    to 244.2           wire) and every BUFx16f stage 24 to 27 ps plus
       at their sinks' centroids                                          7 to 15 ps of wire.
t2     Inverters: INVx13 for each branch, or one       218.8 to 236.6,    Their 7.4 to 11.9 fF inputs at the end of 50 to
       CKINVDCx20 for both                             240.5 to 256.7     100 um of M6 cost more wire delay than the
                                                                          inverters saved.
t3     A BUFx16f beside the root mux, express of two   217.9 to 231.1     The root mux drops to 30 ps. BUFx24 (244.3 to
       103 um segments; BUFx24 instead                                    256.5) is slower than BUFx16f at these loads.
t4     Inverters only at the short levels (INVx8,      210.9 to 230.2     The heads' long spur wires dominate.
       INVx11)
t5     Heads at the tap point; two buffered levels,    207.8 to 221.8;    Two buffered levels with the heads at the tap
       the last branch a wire to two taps              193.7 to 215.3     points is the fastest; tap 7 carries the
                                                                          clk_mac mux's long wire.
t6     clk_mac mux beside the east tap; band 5's       193.0 to 201.9;    Tap mismatch 8.9 ps. Below the heads of band 5
       trees alone                                     spreads 3.0 to     three trees spread 3 to 4 ps, one 29.2 ps.
                                                       29.2
t7/t8  Every tree                                      latest 344.8,      The tree builder moves each head to the middle
                                                       skew 46.3          of its tree, which stretched each tap's net over
                                                                          its band (heads at 200 to 223 ps).
t9     Test_mode repaired before the estimates (its    no change          repair_design ran without parasitics; fixed in
       3,490 ps edge gave the root mux 159 ps of       (cluster 30 and    t10. Neither larger clusters nor balanced levels
       slew); clusters of 30; -balance_levels          balance_levels:    helped band 5.
                                                       no gain)
t10    Heads back at their taps after the tree         latest 352.2       Heads at 184.5 to 199.4 ps, but the delay cells
       builder (t10a) or left where it put them                           (table values 12 to 22 ps) gave 22 to 53 ps and
       (t10b)                                                             overshot; t10b's latest 347.0.
t11    Sinks on upper tree nets move to leaves         latest 351.3       1,194 sinks moved; C5_2's spread falls from 29.2
                                                                          to 5.8 ps. The delay cells still overshoot (RVT
                                                                          is the slowest, not LVT).
t12    Balance on measured delay-cell figures and a    latest 332.8,      Every group within 7.3 ps of the plan. The
       weaker first tree buffer as a fine step; an     skew 34.0          latest sinks are SRAM pins of head B2.
       SRAM leaf for each pin
t13    Every tree buffer sized toward its tree's mean  latest 329.1,      Oscillates (84, 61, 72 buffers resized) and
                                                       skew 30.9          widens some heads' spreads; not kept.
t14    Only early leaves weakened; SRAM leaves on the  latest 332.6,      Kept. Every group within 7.3 ps of the plan,
       earliest nearby feed                            skew 35.0          tree spreads 3 to 22 ps.
=====  ==============================================  =================  ===================================================

Stages before routing
=====================

Every stage now reads the ICG views without the when condition (flow/
common.tcl, use_gate_views), which the ECO stages read since run r09, so
the clock and shift stages time the registers behind the gates in shift
mode too.

The wire values were measured before they were changed. On run r11's
routed database (5_5_eco_setup), at the slow corner with propagated clocks,
the placement estimate and the extraction read the following.

===================================================  ===========  =========  ========
Parasitics                                           Setup ps     TNS ps     Hold ps
===================================================  ===========  =========  ========
Estimate at the platform's values                    +13.2        0          +25.1
Estimate at the ECO stages' values (1.17 R, 1.42 C)  -193.2       -7,387     +27.2
Estimate at 1.17 R and 1.2 C                         -100.0       -1,420     +26.1
Extraction (5_5_eco_setup.spef)                      +22.3        0          +27.9
===================================================  ===========  =========  ========

The ECO stages' factors were fitted on the 11 longest nets of one path in
run r09, and on the whole layout they read setup 215 ps worse than
extraction. So the stages before routing keep the platform's values, which
read within 9 ps of extraction on the same database, and the ECO stages
keep their factors for the nets that their repair changes, which are timed
on global routes until the next extraction.

The following table gives setup and hold at the end of each stage, as each
stage's own timing read it (the clock stages and global route at the slow
corner for setup and both corners for hold, the ECO stages from their
judge of their own extraction), against sign-off, in ps.

===================================  ==================  ==================
Stage                                r12 setup / hold    r11 setup / hold
===================================  ==================  ==================
3_3_place (setup only)               -10.3               -3.3
4_3_repair, before its repair        -42.7 / -61.5       -164.7 / -49.0
4_3_repair                           +11.0 / +12.7       +11.9 / +10.3
4_4_shift (shift hold)               +14.8               +14.6
5_1_grt, before its repair           -238.8 / -3.3       -308.0 / -9.9
5_1_grt                              +10.5 / +4.7        -108.7 / +8.5
5_3_eco_shift, func on its extract.  -21.0 / +7.3        -150.8 / +10.2
5_4_eco_func                         +9.3 / +10.2        -134.6 / +10.2
5_5_eco_setup                        +24.2 / +9.6        +22.3 / +10.1
Sign-off, worst mode and corner      +24.2 / +9.6 (*)    +22.3 / +6.7
===================================  ==================  ==================

Run r11's ECO figures are its repair sessions' (before the judge existed),
and run r12's are the judge's, on each stage's own extraction, one corner a
session. Run r12's global route repaired to +10.5 ps where run r11's
stopped at -108.7 ps, so its ECO stages had 7 endpoints (-21.0 ps) to mend
where run r11's had hundreds (-150.8 ps).

(*) Run r12's sign-off read 19 distribution nets without parasitics
(section "Sign-off"), so its slack is not valid for that layout.

Stage results
=============

Every stage ran once. Global routing ended with no overflow (GRT-0096) and
785,172 um of wire, detailed routing with no violation in 39 min, and each
ECO stage met its targets in its first round (judge logs
5_*_judge.log):

=============  =====================  ===================================
Stage          Changes                Judge on its own extraction (ps)
=============  =====================  ===================================
5_3_eco_shift  40 cells, routed in    shift: hold +7.25 (FF); func setup
               full (40 min)          -20.98 on 7 endpoints, not judged
5_4_eco_func   92 cells, routed       func: setup +9.34 (SS), hold +10.22
               incrementally          (FF); shift met
5_5_eco_setup  3 cells, routed in     func: setup +24.21 (SS), hold +9.57
               full                   (FF); shift met
5_6_eco_vt     no swap needed         met on 5_5's extraction
=============  =====================  ===================================

Sign-off
========

`make signoff` reached GDS from the empty build folder and ran sign-off
(log make_signoff.log): SIGNOFF FAIL bwr (not signed off), 19 passed;
failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics,
clocks, record. Slack (42 of 42, both modes, SS, TT and FF), DRC, LVS,
routing, grid, macros, electrical, placement, sdc, exceptions and
constrained passed.

Seven of the failures have one cause. The clock stage named its
distribution buffers and delay cells like their output nets (clk_express_0,
clk_split_2_7, clk_delay_B0_0 and 16 more), and yosys stops on the written
netlist:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 199 s
           error final/build: yosys exited with 1: .../layout/final.v:374976:
           ERROR: Cannot add cell `\clk_delay_B0_0' because a signal with the
           same name was already created at .../layout/final.v:103460.7-1
   FAIL  parasitics   0 of 3 items passed, 523 s
           fail SS: 19 of 111767 loaded nets have no or partial parasitics
           (unrouted or open?): clk_split_2_7, clk_split_2_5, clk_split_1_6, ...

The same 19 nets have no parasitics in the SPEF that the own latency report
and sign-off's slack check read, so the distribution counts as ideal wire
there: the own report read the taps at 104 to 106 ps where the clock stage
estimated 185 to 199 ps, and its group means 86 to 107 ps under the plan.
Those figures, and sign-off's slack, are not valid for this layout. The
clock stage now names its cells apart from their nets (clk_express_buffer_N,
clk_split_buffer_L_B, clk_delay_buffer_*), and every stage stops with FLW-89
before it saves a database in which a net shares an instance's name; run
r12's 4_2_cts database fails that check (19 clashes) and its 4_1_scan
passes it. A clock-stage trial with the new names (t15) gave the same
figures as run r12's stage.

The clocks check failed on clock-pin slew at TT: 73.7 ps (limit 60) at
u_wander_restore.u_delay_line.out_data[193]$_DFF_P_/CLK, 23 of 14,879 pins
over, in both modes. The clock stage had moved 1,361 sinks from upper tree
nets to the nearest leaf, which loaded some leaves beyond their clusters.
A leaf now takes moved sinks only up to 24 (flow/clock_settings.tcl); trial
t16 gives its effect at the clock stage, and the routed slew is not yet
measured. The record check failed because the figures moved from run r11's
(wire length 607,820 against 626,055 um) and the power figure was not
measured.

The own checks: scan-shift PASS (16 chains of 925 and 926 flops, the
checker renames the 19 clashing names in its copy of the netlist),
fourstate PASS, cell-mix PASS, vga-latency PASS, clock-latency FAIL on the
missing parasitics above. The gate enables' slack, read on that SPEF, was
positive at every corner (worst setup 213.3 ps at SS, hold 112.1 ps at FF),
with the distribution ideal.

Trials after the run
====================

The fixes were tried at the clock stage on run r12's own 4_1_scan database
(CLOCK_TRIAL=full), against run r12's stage (latest sink 330.3 ps, skew
24.9 ps):

=====  ==============================================  =================  ===================================================
Trial  Change                                          Result             Reading
=====  ==============================================  =================  ===================================================
t15    Cells named apart from their nets               same figures as    The stage repeats exactly; the name check passes.
                                                       run r12's stage
t16    A leaf takes moved sinks up to 24               latest 350.1,      948 sinks moved. A sink whose near leaves were
                                                       skew 47.3          full went to a far one: free7 spread 38.7 ps.
t17    Leaf trim taken out (it oscillated in t13,      latest 350.2,      The trim gave nothing in t13 and t14; the late
       t14 and t16)                                    skew 44.9          sink comes from the far leaf, not the trim.
t18    Moved sinks only to a leaf within 25 um         latest 330.1,      875 sinks moved, at most 24 on a leaf; every group
                                                       skew 24.8          within 7.8 ps of the plan. Kept for the next run.
=====  ==============================================  =================  ===================================================

The next run's sign-off shows whether the cap keeps every clock pin under
the 60 ps slew limit at TT; the clock stage cannot read the typical
corner's slew.

Pictures
========

.. image:: img/r12_overview.png

.. image:: img/r12_clock.png

The clock nets above show the distribution along y 50 um, with the heads
at the eight tap points and the trees below them.

.. image:: img/r12_congestion.png

Global routing's congestion map, with no overflow; the macro row and the
band above it carry the most demand.

.. image:: img/r12_final.png

Not run or open
===============

- The layout of run r12 is not signed off: its netlist cannot be read
  (fixed at the cause in commit 1a3f87a) and 23 clock pins exceed the clock
  slew limit at TT. Both need the stages from 4_2_cts on again; the flow
  change to common.tcl (the name check) makes `make` rebuild every stage.
- The routed own latency report of the balanced distribution has not been
  read on a valid extraction, so the clock limits (350 ps, 80 ps, 25 ps
  window) are not yet shown on a routed layout.
- The clock stage's latest sink (330.3 ps) misses its 325 ps target by 5.3
  ps (RV-20).
- The ECO stages' rounds after the first have run only against the
  stand-in router of CI; every real stage of run r12 met its targets in its
  first round.
- Repeatability across machines could not be tried: only this machine was
  available. Two runs of the new global placement here gave the same
  database; the stage hashes in each log (scripts/stage_hashes.sh) name the
  first stage that differs on another.
- make views, the abstract comparison, doc/integration.rst and release 1.2
  wait for a signed-off layout.
