.. ==========================================================================
.. r20_eco_judge_first_signoff.rst : the current RTL from an empty build
.. folder to sign-off, with ECO stages that judge their input first
.. ==========================================================================

==========================================================================
r20 current RTL from an empty build folder to sign-off
==========================================================================

Run r20 lays out the RTL of commit ba6ff04 (the stale-chain mend of RV-49,
as run r19) from an empty build folder, on a machine of the project's
kind with an AMD EPYC processor (15 cores, 47 GB). Run r19's build folder
was not on this machine. The run is ``make`` in a clean clone of commit
0d96bac (/work/r20) with build/ linked to the empty folder
/var/cache/bwr-r20: ``make build/flow/results/5_1_grt.odb`` from 15:02
UTC on 28 December, then ``make signoff`` from 15:39 UTC. The flow is
that of commit 0d96bac up to detailed routing (run r19's), and the ECO
stages are those of commits c46035f to aea07fb (below), which the clone
took before each stage that they change ran.

Stage hashes
============

scripts/stage_hashes.sh on this build's logs (first 16 digits). Every
stage from synthesis to detailed routing gives the hash of run r19, which
ran on an Intel Xeon machine, so the flow repeats across the two
processors at 8 threads (synthesis to placement) and 12 (from the clock
stage on):

.. code-block:: text

   1_synth                6a5b23a884ec420a  (netlist)       r19: same
   3_3_place              15deee14ca513cc5  cells 101,471   r19: same
   4_1_scan               5a50dcc0bc6c1d86  cells 101,520   r19: same
   4_2_cts                32a9b9fc5840a48b  cells 102,708   r19: same
   4_3_repair             885bfe077ddac759  cells 108,314   r19: same
   4_4_shift              ba44ee006f4d102a  cells 108,597   r19: same
   5_1_grt                9023d5f4278c52c2  cells 110,664   r19: same
   5_2_route              4d8007faada796c7  cells 110,664
   5_3_eco_shift          1ab081f517329417  cells 110,713
   5_4_eco_func_swap      b9454b8e8952cdf6  cells 110,713   (5_4 to 5_6)
   6_final                a3da0274bbe5562f  cells 110,713

The figures of these stages (synthesis, floorplan, scan, clock stage,
4_3, 4_4 and 5_1) are therefore those of runs/r19_stale_chain_layout.rst.
Detailed routing gave run r19's result as well: no violation after
46 min 16 s here (1 h 48 min 32 s on the Xeon machine), 659,661 um,
1,058,753 vias, the same violation counts after each pass (24,119, 3,065,
1,872, 40, 5, 5, 0), peak memory 41.2 GB at 12 threads.

ECO stages
==========

The ECO stages' driver changed for this run (commits c46035f, 4d4ace0,
259dfb9 and aea07fb):

- Round 0 judges each stage's input in both modes and at both corners,
  and an input that meets the stage's targets becomes its output
  unchanged.
- The functional stages (5_4, 5_5) first try threshold-voltage swaps alone
  (flow/eco_vt_setup.tcl) on the input's extraction, since the kit's L, R
  and SL cells share their layout. Every cell on a functional setup path
  under +5 ps, the launching and capturing registers included, moves one
  step (R to L, L to SL), unless its output has under 10 ps of hold slack.
  The try is judged in both modes on the input's extraction, and only a
  miss after it is repaired and routed.
- The four judge sessions of a round run side by side (one after another
  has written the gate views: the first side-by-side start failed in
  round 0 of 5_3 on a views file that two sessions wrote at once, commit
  4d4ace0).

The judge figures (reports/STAGE_*judge.txt), in ps:

=======================  ==============  ==========  ==========  ================================
Judged                   func SS setup   func FF     shift FF    Slew, load over limit
                                         hold        hold
=======================  ==============  ==========  ==========  ================================
5_2_route (5_3 round 0)  -32.92 (26)     -3.83 (3)   -3.83 (3)   23 pins at SS, 16 at FF, both modes
5_3_eco_shift round 1    -31.36 (31)     +8.54       +8.54       none
5_4 try, first script    -0.97 (1)       +8.54       +8.54       none
5_4 try (its output)     +2.26           +8.54       +8.54       none
=======================  ==============  ==========  ==========  ================================

- 5_3_eco_shift (shift mode): round 0 missed shift hold on three
  u_restore.match_data endpoints (-3.83 ps, the same endpoints in the
  functional mode) and slew on 23 pins (up to 391.3 ps at FF, limit
  320 ps). Round 1 repaired as in run r19 (36 buffers on 23 nets and 4
  resized for slew, 13 hold buffers, 53 cells, 90 nets) and routed in
  full in 55 min 12 s (111,654 wires removed; 23,728, 2,743, 1,637, 38, 3,
  3 and 0 violations; 657,738 um, 1,044,753 vias; peak 42.3 GB), the same
  result as run r19's. The judge met the shift mode.
- 5_4_eco_func: round 0 missed functional setup (-31.36 ps on 31
  u_record group sums). The first threshold-voltage try (commit 259dfb9)
  made 234 swaps and left u_record.group_low_sum[93] at -0.97 ps with no
  cell before it left to swap; the stage then started its routed repair,
  which was stopped after 7 minutes when the capturing register was made
  a candidate too (commit aea07fb). The stage then ran again from round 0:
  its try made 272 swaps in one pass (86 R to L, 186 L to SL, 44 of them
  registers), read +2.26 ps in its own session, and the judge met both
  modes on 5_3's extraction. No hold guard held a cell back.
- 5_5_eco_setup and 5_6_eco_vt: round 0 met both modes; each output is
  its input unchanged.

So after detailed routing this run routed once (5_3), where run r19's
flow would have routed three times (about 2 h each on the Xeon machine).
From the first make to the GDS it took 3 h 5 min here.

6_final placed 454,086 fillers. Pictures of 6_final.odb, from
``make route-images`` scaled to 1,600 pixels and 256 colours:

.. image:: img/r20_final.png

.. image:: img/r20_clock.png

img/r20_overview.png colours each unit's cells; img/r20_congestion.png is
global routing's congestion map of 5_1_grt.odb.

Sign-off
========

``make signoff`` (log /var/cache/bwr-r20.signoff3.log) ran sign-off on
6_final.odb and the GDS from 18:06 UTC. Every check passed but two, and
neither on the layout:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1313 s
           fail pending/slew/*: nothing fails under the pending row bwr:clocks:slew/*: remove the row
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 418, recorded as 416 (within 0.02)
           fail wire_length_um: 6.5774e+05, recorded as 6.1365e+05 (within 1.23e+04)

The clock-pin slew at TT that signoff/pending had held open since run r14
is met (38.1 ps at worst, limit 60 ps), so the row was removed, and
runs/signoff.csv still held run r14's figures. On the same database,
``signoff run signoff/bwr.toml --out build/signoff/bwr --record`` (log
/var/cache/bwr-r20.signoff_record.log) then ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 37 s
   PASS  slack        42 of 42 items passed, 524 s
   PASS  gatesim      24 of 24 items passed, 597 s
   PASS  rtl          6 of 6 items passed, 708 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  ir           2 of 2 items passed, 1045 s
   PASS  clocks       16 of 16 items passed, 1144 s
   PASS  routing      6 of 6 items passed, 1379 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bwr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` then ran again on the same build with the files of
commit c0e120b (log /var/cache/bwr-r20.signoff4.log): make rebuilt no
stage, and sign-off ended ``SIGNOFF PASS bwr: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (record now compared with
runs/signoff.csv and passed). Its own checks gave the results below, and
the target exits with an error on clock-latency alone.

Its figures (build/signoff/bwr/report.json):

==========================================  ==========================================
Figure                                      Run r20
==========================================  ==========================================
Setup slack, func SS / TT / FF              +2.26 / +196.7 / +281.4 ps
Setup slack, shift SS / TT / FF             +256.4 / +402.7 / +485.2 ps
Hold slack, both modes, SS / TT / FF        +25.6 / +15.7 / +8.54 ps
Worst slew, worst load                      306.4 ps (320) at SS, 19.81 fF (23.04) at FF
Clock-pin slew at TT                        38.1 ps (60), 0 of 15,002 pins over
clk_ln port-register skew, SS               10.4 ps (48.2)
Static IR drop                              2.16% VDD, 2.72% VSS (3%)
Placed standard cells, cell area            111,728, 16,099.4 um2
Wire, vias, router violations               657,739 um, 1,044,753, 0
DRC                                         0 judged markers
Power (TT, workload)                        170.9 mW
Synthesised cells                           101,158
==========================================  ==========================================

structure passes on the final netlist with its [[allow]] list: 13 listed
unread inputs (axi_araddr[1:0], axi_awaddr[1:0], axi_wdata[31:24] and
axi_wstrb[3]), 33 listed lockup latches and 6 listed constant outputs, and
no [[allow]] name that matches nothing.

Own checks
==========

``make own-checks`` ran inside ``make signoff`` on the same database:

- scan-shift PASS: 16 chains of 933 and 934 flops (14,935), every flop held.
- fourstate PASS.
- cell-mix PASS: 111,728 standard cells, SLVT 1.7% (25%), LVT 22.5%,
  utilization 58.7% (54.0% at the floorplan).
- vga-latency PASS: 12 cycles in every burst of five bench runs.
- clock-latency FAIL: clk_ln insertion 360.7 ps against 350 ps, and group
  A's mean 341.1 ps, +26.1 ps from the 315 ps plan against a 25 ps window.
  Skew over every sink 44.4 ps (80), clk_cfg 331.1 ps (420), port
  registers within 8.7 ps of the mean (35), 90.2% of flops behind the
  regional gates (85), enable slack positive at SS, TT and FF. The routed
  mean over every sink is 337.2 ps, where the clock stage estimated
  322.5 ps (run r19's record of the same stage). signoff/pending lists it.

The threshold-voltage stage's guard
===================================

The guard of flow/eco_vt_setup.tcl was seen to fail once on a bad
input: a scratch copy of the script that, after its 272 swaps on
5_3_eco_shift (the same count as the stage's), replaced one buffer by
another drive (hold18805, BUFx2 to BUFx4) stopped with
``[ERROR FLW-0113] hold18805 changed from BUFx2_ASAP7_75t_R to
BUFx4_ASAP7_75t_R, not in threshold voltage alone`` and saved nothing.

What this run leaves open
=========================

- The own clock-latency targets above (insertion and group A).
- Functional setup at the slow corner closes with +2.26 ps: the
  threshold-voltage try stops at +5 ps in its own session with both
  corners loaded and the judge, one corner a session as in sign-off, read
  2.26 ps. A rebuild on another machine gives the same figure only if it
  gives the same hashes.
- 5_4's first try and the routed repair that followed it ran on the
  script of commit 259dfb9 and were stopped; the stage's output comes from
  its second start on the script of commit aea07fb.
