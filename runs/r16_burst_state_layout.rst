.. ==========================================================================
.. r16_burst_state_layout.rst : the burst-state RTL laid out from an empty
.. build folder with the leaf split, to detailed routing
.. ==========================================================================

============================================================================
r16 Burst-state RTL laid out from an empty build folder, to detailed routing
============================================================================

Run r16 lays out the RTL of commits 8a76812 (6-bit burst number, the
configuration copy and trim carried with the burst), 9b9307b (a stale head
retired while a burst runs) and e0abcb8 (status words wait for FIFO room),
with the flow of commit 5dd5286, whose clock stage splits a clock leaf
whose sinks lie in different SRAM channels or span more than 40 um
(doc/plan.rst 10.1, RV-33). It ran ``make build/flow/results/6_final.gds``
in a clean clone of commit ed7eb21 (/work/r16) with build/ linked to the
empty folder /var/cache/bwr-r16, on a machine of the project's kind (15
cores of an Intel Xeon at 2.0 GHz, 47 GB), from 04:12 UTC.

An earlier attempt of the same stages, in a clean clone of commit 6bd12cf,
reached 5_1_grt before its machine was shut down and its build folder was
lost. Commits 6bd12cf to ed7eb21 change only documents and tests. The
earlier attempt's logs, as read while it ran, gave the same 4_1_scan and
4_2_cts hashes as this run (c0484d49, 12ab826e) and the same figures at
4_3_repair (setup +11.46 ps, hold +10.15 ps), 4_4_shift (6,330 hold
buffers) and 5_1_grt (setup -38.87 ps, hold +2.53 ps), so the stages
repeat at a fixed thread count. Its processor was not recorded.

Run r15, a calibration run of the previous RTL (a clone of commit f9b9744
with flow/clock_tree.tcl and flow/clock_settings.tcl of commit 5dd5286) on
run r14's placement, reached detailed routing before the
same shutdown; its build folder was lost and it has no routed figures. Its
clock stage split 31 leaves, and its global route ended with no overflow,
801,304 um of wire, 1,133 hold buffers, setup -4.28 ps and hold +3.51 ps
(run r14: -21.3 ps and +0.7 ps).

Synthesis and floorplan
=======================

Synthesis gave 101,125 cells and 17,228.4 um2 with the macros (run r14:
100,919 cells, 17,237.9 um2). The floorplan stage kept the frozen outline
(413.1 x 82.6 um core, 306 rows) at 54.0% utilization. Scan swapping made
14,933 scan flops and kept 34 synchronizer flops; stitching made 16 chains
of at most 934 flops with 33 lockup latches, each ending on a clk_ln flop.

Stage hashes
============

The stage logs of this build give the DEF hashes below (first 16 digits;
scripts/stage_hashes.sh lists them); the earlier attempt gave the same
4_1_scan and 4_2_cts hashes. Against run r14 every stage differs from
1_synth on, since the RTL changed.

.. code-block:: text

   1_synth                79006d986b855511  (netlist)
   3_3_place              39d73303ea3d100f
   4_1_scan               c0484d49206aeae5
   4_2_cts                12ab826ef2f9c4f4
   4_3_repair             14cf9e416fdb93d6
   4_4_shift              cd8969f81cbd8198
   5_1_grt                32faae11e5085d90
   5_2_route              59e5a9dc0a4b0074

Clock stage
===========

The clock stage (log 4_2_cts.log) built the distribution with 8 taps and 22
heads (root to head 184.2 to 198.7 ps), moved 785 sinks from upper tree
nets to leaves (at most 24 on a leaf), and split 30 leaves by SRAM channel
or span into 32 added leaves (FLW-0088):

.. code-block:: text

   [INFO FLW-0088] 30 leaves split by SRAM channel or span, 32 leaves added
   [INFO FLW-0082] clk_ln over 14619 sinks (estimate): mean 317.5, earliest 300.8, latest 341.1 ps, skew 40.3 ps

=========  =====  =====  =====  =====  =========
Group      Sinks  Mean   Min    Max    From plan
=========  =====  =====  =====  =====  =========
A          2,061  316.6  309.0  320.3  +1.6
B          2,421  319.8  300.8  334.4  +4.8
SRAM pins  28     323.1  313.5  330.9  +8.1
C          8,379  316.7  304.4  326.4  +1.7
D          640    318.3  309.2  326.9  +3.3
clk_cfg    176    323.8  319.1  329.5  +8.8
Ungated    1,090  319.4  308.2  341.1  +4.4
=========  =====  =====  =====  =====  =========

Every group lies within 8.8 ps of the 315 ps plan (target 10 ps) and the
skew is 40.3 ps (target 65 ps), but the latest sink, 341.1 ps in the
ungated head free7 (whose tree spreads 32.9 ps), misses the clock stage's
325 ps target by 16.1 ps (run r14: 330.1 ps and 24.8 ps of skew). Head B3,
whose leaf had the worst clock-pin slew in run r14, spreads 28.3 ps.

Hold buffers by class at the end of the clock stages (4_4_shift,
scripts/hold_buffers.tcl):

===========  =====  =====
Class        r16    r14
===========  =====  =====
Scan         3,053  3,102
Logic        2,023  1,885
Flop data    679    691
Mixed        498    469
SRAM         77     82
Total        6,330  6,229
===========  =====  =====

Paths across the middle split at 4_4_shift (scripts/split_paths.tcl, func
constraints, placement estimate; setup at the slow corner, hold at the
fast corner; worst path to each endpoint), in ps:

==============  ==================  ==================
Sides           r16 setup / hold    r14 setup / hold
==============  ==================  ==================
West to west    +10.6 / +14.8       +10.2 / +14.5
West to east    +11.2 / +15.7       +14.1 / +15.1
East to west    +20.8 / +15.7       +35.7 / +48.0
East to east    +10.6 / +14.9       +15.8 / +15.0
==============  ==================  ==================

Stages after the clock stage
============================

Setup and hold at the end of each stage, as each stage's own timing read
it (the clock stages and global route at the slow corner for setup and
both corners for hold), in ps:

===================================  ==================  ==================
Stage                                r16 setup / hold    r14 setup / hold
===================================  ==================  ==================
3_3_place (setup only)               +0.3                -10.3
4_3_repair, before its repair        -35.9 / -57.2       -45.8 / -64.4
4_3_repair                           +11.5 / +10.2       +11.4 / +12.6
4_4_shift (shift hold)               +14.8               +14.5
5_1_grt, before its repair           -166.3 / -8.7       -172.3 / -7.4
5_1_grt                              -38.9 / +2.5        -21.3 / +0.7
===================================  ==================  ==================

Global routing ended with no overflow (GRT-0096, 27.0% of the resources
used, 823,610 um). Its repair inserted 600 buffers for 457 slew misses,
left setup at -15.7 ps on one endpoint
(u_wander_restore.u_wander.u_record.group_high_sum[75]), and then found
1,264 hold endpoints and inserted 1,347 hold buffers, after which setup
read -38.9 ps (TNS -192.5 ps). The ECO stages after detailed routing are
there to close such a remainder; run r14's 5_1 ended at -21.3 ps and its
ECO stages closed it to +19.0 ps.

Detailed routing ended with no violation in 1 h 45 min (649,880 um,
1,054,054 vias; 25,311 violations after the first pass, 3,299 after the
second). This machine's cores (Intel Xeon at 2.0 GHz) are slower than run
r14's (AMD EPYC), where the same stage took 45 min.

.. image:: img/r16_route.png

Clock-pin slew on the routed layout
===================================

Sign-off judges clock-pin slew at TT on its own extraction, and only a
sign-off run can close the pending row. Ahead of it, the flow's extraction
of detailed routing (results/5_2_route.spef) was read at the typical
corner in OpenSTA with the func constraints and propagated clocks, as a
diagnostic of this run, over the clock pins of every sink:

=======================  ======  =============  ==========
Pins                     Count   Over 60 ps     Worst (ps)
=======================  ======  =============  ==========
Flop clock pins          15,000  0              35.4
SRAM clock pins          28      0              17.6
Gate heads (ICGx5 CLK)   21      9              84.7
=======================  ======  =============  ==========

The leaf split (RV-33) holds every flop and SRAM pin far under the limit:
run r14's sign-off had 41 pins over, up to 82.9 ps, on leaves among the
SRAMs. The nine heads over the limit hang on the second-pair split nets:
clk_split_2_7 (tap 6 and tap 7; u_gate_d, u_gate_cfg and u_gate_c's clone
16 at 83.4 to 84.7 ps) and clk_split_2_5 (three clones of tap 4 at 71.8
to 72.2 ps), with u_gate_c's clones 5 and 6 and u_gate_b's clone 4 on
clk_split_2_3 at 60.2 to 60.6 ps. clk_split_2_7 is 123 um of wire, 99 um
of it on M4, with 2.7 kohm and 15.2 fF in the extraction; the clock
stage's estimate, with its wire values of 13.3 ohm/um and 0.19 fF/um,
read its heads at 74.2 ps at the typical corner, and with the extraction's
22 ohm/um and 0.12 fF/um at 90.4 ps. Buffer inputs inside the trees are
not clock pins of a sink; the worst, 98.7 ps, is the input of a leaf
buffer on clknet_2_2__leaf_clk_c_clone_5, a net of 16 buffers over 31 x 23
um in a region C head's tree.

Unless sign-off's extraction reads the heads differently, this layout
would fail the clocks check on these heads. The fix (commit 2ede962,
doc/plan.rst 10.1, RV-47) adds a third pair of split buffers at the middle
of each pair of bands, so that each head's net is a 26 um spur. The clock
stage of that commit, run alone on this run's 4_1_scan placement (build
folder /var/cache/trial, log 4_2_cts.log), gave:

.. code-block:: text

   [INFO FLW-0081] root to head over every tap: 205.8 to 211.9 ps, spread 6.1 ps, budget 170 ps after the root mux
   [INFO FLW-0082] clk_ln over 14619 sinks (estimate): mean 322.2, earliest 304.2, latest 349.1 ps, skew 44.9 ps

The same TT reading on that trial's placement estimate puts every head's
clock pin at or under 26.6 ps (29.5 ps with the extraction's wire values),
and the flops and SRAMs where they were. The groups lie -1.9 to +12.4 ps
from the 315 ps plan, against +1.6 to +8.8 ps with four stages, and the
latest sink is 8 ps later. Routing and sign-off of that clock stage are
not yet run; they need the stages from 4_2_cts on.

.. image:: img/r16_clock.png

The pictures are of 5_2_route.odb (flow/save_route_images.tcl, pointed at
that database): the routed strip above, and the clock nets and cells here;
img/r16_overview.png gives each unit's flops in a colour of its own.

Functional timing of the routed layout
======================================

The flow's ECO judge (flow/eco_judge.tcl), run by hand on 5_2_route and its
extraction in the func mode, one corner a session, read:

- setup at the slow corner: -66.1 ps, 24 endpoints under 0 ps: 18
  u_wander_restore.u_wander.u_record group sums (group_high_sum[47] the
  worst), 5 u_ingress.ing_spare bits (-12.5 ps at worst) and
  u_delay_line.out_data[29];
- hold at the fast corner: +0.61 ps (u_restore.match_data[4][68]), no
  miss; one load over its limit (_109331_/Y, 25.63 fF against 23.04).

The worst path runs from u_ingress.ing_data[107] through an INVx1 that
drives 23.5 fF at 259.5 ps of slew, an AND2x4 with 9 loads and two
OAI21x1 cells that drive 15.9 and 17.0 fF, and its capture flop in head
B's tree is clocked 45.5 ps before its launch flop in head A's (282.6 ps
against 328.1 ps). The worst ing_spare path, from u_ingress.spare_offset[1],
crosses two chains of 7 wire buffers each (about 600 ps), so its flops
stand far apart. Weak drivers on long wires are what the functional ECO
stages repair; run r14's closed -27.6 ps. Whether they close -66.1 ps is not
known, since the run stopped before them.

First post-route ECO stage, and where the run stopped
=====================================================

5_3_eco_shift read the shift mode on the extraction of detailed routing:
no setup miss, hold +0.61 ps at the fast corner (13 endpoints under the
10 ps target, u_wander_restore.u_restore.match_data[4][68] the worst), and
30 pins over the 320 ps slew limit (worst _113515_/Y at 398.2 ps) with one
load over its limit (_109331_/Y, 25.63 fF against 23.04). Its repair
resized 9 cells and inserted 42 buffers on 29 nets for slew and 2 hold
buffers, which left 0 pins over the 288 ps repair margin and hold at
+10.00 ps in its estimate (65 new or resized cells, 117 nets touched).

Its routing in full had run 1 h 34 min, through the first two passes of
the detailed router (23,879 and then 2,987 violations), when the run was
stopped at 08:57 UTC: the layout that commit 2ede962 builds differs from
4_2_cts on, so the machine was given to that build (run r17) instead. No
stage of run r16 after 5_2_route is complete, and run r16 has no sign-off.
Its stages up to 5_2_route stay in its build folder.

Run r17: the current flow, up to global routing
===============================================

Run r17 ran ``make build/flow/results/5_1_grt.odb`` in a clean clone of
commit a4e738b (/work/r17) with build/ linked to /var/cache/bwr-r17, a copy
of run r16's build folder, so make reused 1_synth to 4_1_scan by their
content keys and ran 4_2_cts to 5_1_grt with the third pair of split
buffers. Its 4_2_cts is the trial above to the hash (4157ef57). Its record
is r17_third_split_layout.rst; its figures to global routing, against run
r16:

===================================  ==================  ==================
Stage                                r17 setup / hold    r16 setup / hold
===================================  ==================  ==================
4_3_repair, before its repair        -40.5 / -64.9       -35.9 / -57.2
4_3_repair                           +9.7 / +11.0        +11.5 / +10.2
4_4_shift (shift hold)               +14.4               +14.8
5_1_grt, before its repair           -263.6 / -2.1       -166.3 / -8.7
5_1_grt, after its setup repair      -32.6               -15.7
5_1_grt                              -33.0 / +2.0        -38.9 / +2.5
===================================  ==================  ==================

Hold buffers at 4_4_shift number 6,030 (scan 2,931, logic 1,923, flop
data 675, mixed 412, SRAM 89), against run r16's 6,330, and global
routing's hold repair inserted 12, against 1,347. Global routing ended with
no overflow and 827,166 um of wire. Its setup repair stopped on the same
u_record group sums as run r16's (group_high_sum[75] the worst).
