.. ==========================================================================
.. r19_stale_chain_layout.rst : the RTL with the stale-chain mend, from an
.. empty build folder
.. ==========================================================================

========================================================================
r19 RTL with the stale-chain mend, laid out from an empty build folder
========================================================================

Run r19 lays out the RTL of commit ba6ff04, which adds to run r18's RTL
the burst timer mend of RV-49: a descriptor that waited behind one or two
heads retired at once is retired only when its S + W lies before the
first cycle from which it can start, and can start in its window's last
cycle. The flow is that of commit 821042f, as in run r18, up to detailed
routing. It runs ``make signoff`` in a clean clone of commit
927bce5 (/work/r19) with build/ linked to the empty folder
/var/cache/bwr-r19, on a machine of the project's kind (15 cores of an
Intel Xeon at 2.0 GHz, 47 GB), from 01:28 UTC on 28 December.

A first start at 01:12 UTC from commit 36c7886 was stopped in global
placement, and its folder emptied, when bench stale_chain showed that
commit's timer still retiring the descriptor behind two stale heads.

Synthesis and floorplan
=======================

Synthesis gave 101,172 cells and 17,224.2 um2 with the macros (run r18:
101,493 cells, 17,263.8 um2). The floorplan stage kept the frozen outline
(413.10 x 82.62 um core, 306 rows) at 54.0% utilization. Scan swapping
made 14,935 scan flops and kept 34 synchronizer flops; stitching made 16
chains of at most 934 flops with 33 lockup latches, each ending on a
clk_ln flop.

Stage hashes
============

scripts/stage_hashes.sh on this build's logs (first 16 digits), with the
figures that each stage's log gives of its own result (setup and hold in
ps, at the stage's own parasitics):

.. code-block:: text

   1_synth                6a5b23a884ec420a  (netlist)
   3_3_place              15deee14ca513cc5  cells 101,471  setup  -13.95  hold +12.59
   4_1_scan               5a50dcc0bc6c1d86  cells 101,520
   4_2_cts                32a9b9fc5840a48b  cells 102,708  setup  -99.04  hold -67.96
   4_3_repair             885bfe077ddac759  cells 108,314  setup   +9.62  hold +12.60
   4_4_shift              ba44ee006f4d102a  cells 108,597  shift hold +14.00
   5_1_grt                9023d5f4278c52c2  cells 110,664  setup  -11.87  hold  -6.96

Clock stage
===========

The clock stage split 28 leaves by SRAM channel or span (32 leaves added)
and put clk_ln over 14,621 sinks at a mean of 322.5 ps in its estimate,
earliest 305.7 ps, latest 337.0 ps, skew 31.3 ps (run r18: 338.6 ps and
34.8 ps). Its groups against the 315 ps plan:

=========  ======  ======  ===============  =========
Group      Sinks   Mean    Range            From plan
=========  ======  ======  ===============  =========
A          2,061   325.9   321.3 to 332.7   +10.9
sram       28      322.9   309.5 to 333.1   +7.9
B          2,421   321.0   305.7 to 331.6   +6.0
C          8,379   321.6   312.4 to 334.1   +6.6
D          639     323.6   310.9 to 331.1   +8.6
cfg        176     312.7   309.1 to 315.6   -2.3
ungated    1,093   325.2   314.7 to 337.0   +10.2
=========  ======  ======  ===============  =========

Stages after the clock stage
============================

4_3_repair took setup from -99.04 to +9.62 ps and hold from -68.07 to
+12.60 ps with 5,591 hold buffers, and 4_4_shift took shift-mode hold from
-10.08 to +14.00 ps with 283 hold buffers (run r18: 5,595 and 320).

Global routing ended with no overflow and 842,432 um of wire (run r18:
838,834 um). Its repair found 511 slew violations (735 buffers on 407
nets, 288 resized), then repaired setup from -241.67 ps to -9.77 ps on 3
endpoints in its estimate (352 resized, 288 of them to a faster threshold
voltage, 46 buffers, 7 clones), the worst
u_wander_restore.u_wander.u_record.group_low_sum[93]. Hold repair found
1,213 endpoints and inserted 1,279 buffers (run r18: 16; run r16: 1,347).
After the incremental global route the stage read setup -11.87 ps and
hold -6.96 ps (run r18: -11.32 ps and -4.85 ps), which the ECO stages
repair on the extraction.

Detailed routing
================

Detailed routing (5_2_route) ran from 02:30 UTC and ended with no
violation after 1 h 48 min 32 s (659,661 um, 1,058,753 vias; 24,119
violations after the first pass, 3,065 after the second, 1,872 after the
third; peak memory 40.9 GB at 12 threads).

While it ran, commit dd3205c was pulled into the clone, and the hash file
of flow/eco_route.tcl was written again from its new content, as make
writes it: a routing in full of an ECO stage now frees the nets from the
clock ports to their muxes (clk_ln, clk_mac, clk_shift) as well, so that
the router does not keep the clk_mac wire that it broke in run r18's
shift-mode stage. Every other hash file matched the clone's content, and
the commits between 927bce5 and dd3205c change otherwise only the
reference model and documents.

Its extraction (results/5_2_route.spef), read at the slow corner in a
scratch OpenSTA session with the ECO stages' views and func constraints (a
diagnostic, not a judge or sign-off run), puts the worst setup path at
-32.9 ps, on u_record.group_high_sum[61] (then group_high_sum[67] at
-32.4 ps and group_low_sum[77] at -28.7 ps; run r18: -25.5 ps). The path
has the shape of runs r17 and r18's, from u_ingress.ing_data[155] to the
sum, captured on a gate B leaf (clock pin at 272.9 ps after the edge, with
31.8 ps of reconvergence pessimism credited).

.. image:: img/r19_route.png

.. image:: img/r19_clock.png

The pictures are of 5_2_route.odb, from a copy of
flow/save_route_images.tcl that reads that database in place of
6_final.odb, scaled to 1,600 pixels and 256 colours: the routed strip, and
the clock nets and cells; img/r19_overview.png colours each unit's cells.

Where the run stands
====================

5_3_eco_shift's repair session read the shift mode on the extraction of
detailed routing: setup +258.81 ps, hold -3.83 ps at the fast corner (3
endpoints under 0 ps, 9 under the 10 ps target). It inserted 36 buffers on
23 nets and resized 4 cells for slew, which left no pin over the 288 ps
slew repair margin, and inserted 13 hold buffers, which left hold at
+10.03 ps in its estimate (53 new or resized cells, 90 nets touched; run
r18: -10.04 ps before, 68 cells). Its first routing attempt, in full with
111,654 wires removed (the three clock port nets among them), ran from
04:33 UTC and ended with no violation after 2 h 2 min: 23,728 violations
after the first pass, 2,743 after the second, 1,637 after the third, 38
after the fourth, then 3, 3 and 0 (657,738 um, 1,044,753 vias, peak
memory 42.9 GB). No connectivity break was reported.

The judge of the stage's extraction met the shift mode's targets in the
first round (reports/5_3_eco_shift_judge.txt), and make went on to
5_4_eco_func at 06:53 UTC:

.. code-block:: text

   # mode   corner check            slack  misses  target
   # func   slow   setup           -31.36      31  not judged
   # func   fast   hold             +8.54       0  not judged
   # shift  slow   setup          +256.38       0  met
   # shift  slow   hold            +33.66       0  met
   # shift  fast   hold             +8.54       0  met
   # verdict pass: 0 endpoints and pins miss in no mode
   # func slow setup: u_wander_restore.u_wander.u_record.group_high_sum[61]$_DFF_P_/D -31.36,
     ...group_low_sum[74] -26.00, ...group_low_sum[77] -25.99, ... and 26 more

No pin is over a slew or load limit in either mode. Functional setup at
the slow corner misses on 31 u_record group sums, which the functional
ECO stages repair. At the commit of this record, 5_4_eco_func was
repairing; its routing in full (about 2 h here) cannot end before this
session's machine time runs out, so 5_4 and the later stages, 6_final, the
GDS and sign-off have not run on this layout.
