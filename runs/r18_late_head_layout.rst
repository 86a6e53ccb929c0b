.. ==========================================================================
.. r18_late_head_layout.rst : the RTL with the late-head mend, from an
.. empty build folder
.. ==========================================================================

=====================================================================
r18 RTL with the late-head mend, laid out from an empty build folder
=====================================================================

Run r18 lays out the RTL of commit ec59bac, which adds to run r16's RTL
(per-burst state by a 6-bit number, the stale head retired while a burst
runs, status words that wait for FIFO room) the burst timer mend of
RV-48: a head that reaches the timer while a burst runs is judged against
its S + W for the first cycle in which it can be armed. The flow is that
of run r17 (the clock stage with the third pair of split buffers, RV-47).
It ran ``make build/flow/results/6_final.gds`` in a clean clone of commit
ec59bac (/work/r18) with build/ linked to the empty folder
/var/cache/bwr-r18, on a machine of the project's kind (15 cores of an
Intel Xeon at 2.0 GHz, 47 GB), from 16:43 UTC on 27 December.

Commit 4ac5c72 (the shift and functional ECO stages route in full in their
first round) was pulled into that clone while 5_2_route ran, before
5_3_eco_shift started, and the hash files of flow/eco_shift.tcl and
flow/eco_func.tcl were written again from their new content, as make
writes them, so that the stages' content keys name the scripts that run
them. Every other hash file of the build matched the clone's content.
Commits ec59bac to 4ac5c72 change otherwise only the bench, documents and
run records.

Synthesis and floorplan
=======================

Synthesis gave 101,493 cells and 17,263.8 um2 with the macros (run r16:
101,125 cells, 17,228.4 um2). The floorplan stage kept the frozen outline
(413.10 x 82.62 um core, 306 rows) at 54.1% utilization. Scan swapping
made 14,933 scan flops and kept 34 synchronizer flops; stitching made 16
chains of at most 934 flops with 34 lockup latches, each ending on a
clk_ln flop.

Stage hashes
============

scripts/stage_hashes.sh on this build's logs (first 16 digits), with the
figures that each stage's log gives of its own result (setup and hold in
ps, at the stage's own parasitics):

.. code-block:: text

   1_synth                a717a39b4eb43be7  (netlist)
   3_3_place              2f7fe00cf42cd9c0  cells 101,939  setup  -16.52  hold +12.63
   4_1_scan               8b3a6aaab4cdfe5d  cells 101,989
   4_2_cts                f81cb5c8bcfe52f9  cells 103,173  setup -116.40  hold -69.38
   4_3_repair             1293a30c12702f39  cells 108,781  setup  +11.53  hold +12.12
   4_4_shift              606314b99cbb43b8  cells 109,101  shift hold +14.79
   5_1_grt                f242bbef6e85010a  cells 110,936  setup  -11.32  hold  -4.85

Clock stage
===========

The clock stage split 26 leaves by SRAM channel or span (27 leaves added)
and put clk_ln over 14,619 sinks at a mean of 323.5 ps in its estimate,
earliest 303.8 ps, latest 338.6 ps, skew 34.8 ps (run r17: 349.1 ps and
44.9 ps). Its groups against the 315 ps plan:

=========  ======  ======  ===============  =========
Group      Sinks   Mean    Range            From plan
=========  ======  ======  ===============  =========
A          2,061   326.0   320.0 to 331.6   +11.0
sram       28      327.2   310.2 to 337.7   +12.2
B          2,421   321.5   303.8 to 337.9   +6.5
C          8,379   323.3   306.8 to 331.9   +8.3
D          640     324.8   312.0 to 332.1   +9.8
cfg        177     313.1   304.9 to 318.7   -1.9
ungated    1,090   324.5   316.9 to 338.6   +9.5
=========  ======  ======  ===============  =========

Stages after the clock stage
============================

4_3_repair took setup from -116.40 to +11.53 ps (239 resized cells, 13
buffers) and hold from -69.38 to +12.12 ps with 5,595 hold buffers, and
4_4_shift inserted 320 hold buffers for the shift mode (run r17: 5,728 and
302).

Global routing ended with no overflow and 838,834 um of wire (run r17:
827,166 um). Its repair read setup -187.6 ps after the slew repair (669
buffers on 384 nets, 248 resized) and left +10.3 ps in its estimate after
423 resizes (362 to a faster threshold voltage), 29 buffers and 2 clones.
Hold repair found 1,107 endpoints and stopped at -2.06 ps with 16 buffers
(an SRAM write-data input the worst at -15.75 ps before). After the
incremental global route the stage read setup -11.32 ps and hold -4.85 ps
(run r17: -33.0 ps and +2.0 ps); the worst setup endpoints of runs r16
and r17 at this stage were u_record group sums, and the ECO stages repair
hold at both corners.

Detailed routing
================

Detailed routing (5_2_route) ended with no violation after 1 h 49 min 51 s
(655,668 um, 1,056,958 vias; 24,956 violations after the first pass, 3,121
after the second; peak memory 41.2 GB at 12 threads), while the CI run of
commit 7c948d7 shared the machine for its first 33 min. Stage hash
5_2_route ee3404045d1d8dad.

Its extraction (results/5_2_route.spef), read at the slow corner in a
scratch OpenSTA session with the ECO stages' views and func constraints (a
diagnostic, not a judge or sign-off run), puts the worst setup path at
-25.5 ps, on u_record.group_high_sum[61] (then [60] at -15.8 ps and [40]
at -12.4 ps); run r17's detailed routing read -42.88 ps after its
shift-mode stage, and run r16's -66.1 ps. The path has the shape of run
r17's: from u_ingress.ing_data[149] on a gate A leaf (clock pin at
346.6 ps) through 17 cells to the sum, captured on a gate B leaf.

.. image:: img/r18_route.png

.. image:: img/r18_clock.png

The pictures are of 5_2_route.odb, from a copy of
flow/save_route_images.tcl that reads that database in place of
6_final.odb, scaled to 1,600 pixels and 256 colours: the routed strip, and
the clock nets and cells; img/r18_overview.png colours each unit's cells.

Where the run stands
====================

5_3_eco_shift's repair session read the shift mode on the extraction of
detailed routing: setup +278.19 ps, hold -10.04 ps at the fast corner (3
endpoints under 0 ps, 40 under the 10 ps target) and 15 pins over the
288 ps slew repair margin. It inserted 25 buffers on 13 nets and resized 4
cells for slew, and inserted 24 hold buffers, which left hold at +10.02 ps
in its estimate (68 new or resized cells, 121 nets touched).

Its first routing attempt routed every signal net again (111,915 wires
removed), as commit 4ac5c72 sets, from 19:57 UTC: 23,795 violations after
the first pass (40 min 12 s), 3,016 after the second (51 min 3 s), 1,709
after the third (23 min 9 s) and 14 after the fourth (8 min 19 s; peak
memory 42.8 GB). The router's connectivity check then stopped it at
22:09 UTC::

   Error: clk_mac 1 pin not visited #guides = 16
   Error: checkConnectivity break, net clk_mac
   [ERROR DRT-0206] checkConnectivity error.

Pieces of the clk_mac net between its port on the east edge (x 418.3 um)
and x 416.4 um on M4 were left unconnected to the rest of the net, which
reaches the clk_mac mux (u_clock_reset.u_mac_mux.u_clock_ao/A1). clk_mac
is a CLOCK net (read on the saved database 5_3_eco_shift_groute.odb), so
the routing in full kept its wire from detailed routing, and the router's
repair passes changed that wire and left it broken. Run r17's routing in
full of the same stage ended without a break. flow/eco_stage.sh tries
another attempt only after a stop on DRT-1231, so the stage failed and
make stopped.

Commit 821042f makes the driver try again after such a break: the broken
net goes into reports/5_3_eco_shift_route_pins.txt as "net clk_mac", and
the next attempt routes in full with that net's wire removed too and a
shuffled net order. It was pulled into the run's clone, and the hash files
of flow/eco_stage.sh and flow/eco_route.tcl were written again from their
new content. The repair session and the first attempt were not run again,
since at a fixed thread count the stages have repeated exactly (run r16's
record); that they would repeat here was not checked. The rest of the
stage's first round was run by hand from 22:12 UTC with the driver's own commands, on the saved
5_3_eco_shift_groute.odb: routing attempt 2 (``ECO_ROUND=1
ECO_ROUTE_ATTEMPT=2``, log 5_3_eco_shift_route2.log; 111,916 wires
removed, -or_seed 2), then the extraction, the four judge sessions and
flow/eco_judge.py, each as flow/eco_stage.sh runs it. A rebuild with the
committed flow runs these steps itself after the first attempt's break.

Attempt 2 passed 23,798 violations after the first pass, 2,940 after the
second (49 min 34 s) and 1,694 after the third (24 min 33 s), and was in
its fourth pass when the machine's session ended at 00:25 UTC on 28
December, which stopped it. 5_3_eco_shift has no routed result, and the
functional ECO stages, 6_final, the GDS and sign-off did not run on this
layout.

Run r18 was not continued. Bench stale_chain (commit 28666fb) showed that
the RTL of commit ec59bac retires the descriptor behind one or two heads
retired at once when its S + W is the first cycle from which it can start
(RV-49), so run r19 lays out the mended RTL from an empty build folder.
