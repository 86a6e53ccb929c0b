.. ==========================================================================
.. runs.rst : table of flow runs
.. ==========================================================================

==========
Flow runs
==========

The runs that decided something are listed below, newest last. Up to r04,
timing is setup at the SS corner with ideal clocks, 5% derate and 30 ps
uncertainty, from flow/report_timing.tcl; r05 has propagated clocks. From
r06 on, WNS, TNS and hold are sign-off's, the worst over both modes and all
three corners with extracted parasitics, overflow is that of global routing,
and DRC counts the judged markers of sign-off's DRC.

===  =======  =========  =====  ======  ==========  =======  ========  ===  =================  ================
Run  Commit   Stage      Taps   WNS ps  TNS ps      Hold ps  Overflow  DRC  Cells              Cell area um2
===  =======  =========  =====  ======  ==========  =======  ========  ===  =================  ================
r01  52d2d25  synthesis  2/3/4  \-      \-          \-       \-        \-   98,133 to 135,662  16,800 to 21,700
r02  52d2d25  placement  3      -288.6  -352,047.6  \-       \-        \-   131,089            17,513
r03  b02c696  placement  2      +67.8   0.0         \-       \-        \-   101,717            14,659
r04  bb87dfa  placement  2      +18.9   0.0         \-       \-        \-   101,779            14,659
r05  bb87dfa  stock CTS  2      -319.9  -3,039.2    -537.6   \-        \-   trial              \-
r06  160a9b2  GDS        2      +5.9    0.0         -45.8    0         397  115,883            15,870
r07  ddcdd8c  GDS        2      +52.8   0.0         -16.6    0         0    117,513            16,056
r08  455da43  GDS        2      -35.4   -276.1      -41.3    0         0    111,037            16,033
r09  0f1907a  ECO, GDS   2      +2.9    0.0         +2.8     0         0    111,433            16,066
r10  46c84f7  ECO stop   2      \-      \-          \-       0         \-   \-                 \-
r11  4da55f5  ECO, GDS   2      +22.3   0.0         +6.7     0         0    110,951            16,030
r12  5bd64a3  sign-off   2      +24.2*  0.0         +9.6*    0         0    110,817            15,999
r14  db316b0  sign-off   2      +19.0   0.0         +10.4    0         0    111,182            16,033
r15  f9b9744  glob. rte  2      \-      \-          \-       0         \-   \-                 \-
r16  ed7eb21  det. rte   2      \-      \-          \-       0         \-   110,935            16,055
r17  8738b6b  ECO 5_3    2      \-      \-          \-       0         \-   110,466            16,027
r18  ec59bac  det. rte   2      \-      \-          \-       0         \-   110,936            16,096
r19  ba6ff04  ECO 5_3    2      \-      \-          \-       0         \-   110,664            16,049
r20  aea07fb  sign-off   2      +2.3    0.0         +8.5     0         0    111,728            16,099
===  =======  =========  =====  ======  ==========  =======  ========  ===  =================  ================

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r03_repipelined_placement.rst, r04_trim_write_fix.rst, r05_stock_clock_tree.rst,
r06_first_full_pass.rst, r07_grid_and_tree_fixes.rst,
r08_regions_clones_grid.rst, r09_post_route_eco.rst (run r08 to detailed
routing, then the post-route ECO stages), r10_clean_rebuild.rst (the whole
flow from a clean checkout; its stages differ from run r08's and its
shift-mode ECO stopped in detailed routing, so it has no sign-off figures),
r11_clean_checkout_signoff.rst (run r10's layout through ECO stages that
route in sessions of their own, and two more ECO stages; the row gives
try t6, which is signed off), r12_balanced_distribution.rst (the whole flow
from an empty build folder with the balanced clock distribution; every
stage met its targets in one pass, and sign-off failed on a netlist in
which 19 nets shared instance names, so the starred figures were read
without those nets' parasitics and are not valid), r14_clean_rebuild_signoff.rst (runs r13 and r14: the
whole flow from an empty build folder with the fixed clock stage; sign-off
failed only on clock-pin slew at TT, 41 pins up to 82.9 ps; routed clk_ln
insertion 357.8 ps, skew 44.7 ps), r16_burst_state_layout.rst (run r16:
the burst-state RTL from an empty build folder with the leaf split;
detailed routing with no violation, and a reading of its extraction at TT
with 9 gate heads over the clock slew limit, which a third pair of split
buffers in the clock stage answers; not yet signed off; it also gives run
r15, the previous RTL with the leaf split, which reached detailed routing
before its machine was shut down and its build folder lost),
r17_third_split_layout.rst (run r17: run r16's RTL with the third pair of
split buffers from 4_2_cts on; detailed routing with no violation, every
clock pin of a sink at or under 37.0 ps at TT on its extraction, the
shift-mode ECO stage met, functional setup -42.9 ps before the functional
ECO stages; stopped in 5_4_eco_func when the burst timer changed),
r18_late_head_layout.rst (run r18: the RTL with the late-head mend from an
empty build folder; detailed routing with no violation, setup -25.5 ps on
its extraction before the ECO stages; the shift-mode ECO stage's routing
in full stopped on a broken clk_mac net, DRT-0206, and its second attempt
was stopped by the end of a session; not continued, since its RTL has the
defect of RV-49), r19_stale_chain_layout.rst (run r19: the RTL with the
stale-chain mend from an empty build folder; detailed routing with no
violation, setup -32.9 ps on its extraction before the ECO stages; the
shift-mode ECO stage met its targets in one round with its routing in
full ending clean, functional setup -31.36 ps on its extraction),
r20_eco_judge_first_signoff.rst (run r20: run r19's RTL and flow from an
empty build folder on an AMD EPYC machine, every stage hash through
detailed routing equal to run r19's, ECO stages that judge their input
first and try threshold-voltage swaps before routing; one routing after
detailed routing, SIGNOFF PASS; own clock-latency check fails on clk_ln
insertion, 360.7 ps against 350, and group A, +26.1 ps against 25).
