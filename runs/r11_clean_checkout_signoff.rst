.. ==========================================================================
.. r11_clean_checkout_signoff.rst : run r10's layout through ECO stages
.. that route in sessions of their own, to sign-off
.. ==========================================================================

===================================================
r11 ECO routing in clean sessions, and sign-off
===================================================

Run r11 takes run r10's layout, built by `make signoff` from an empty build
folder in a clean checkout of commit 46c84f7, through post-route ECO stages
that repair in one session and route in others, to GDS and sign-off. The
stages up to detailed routing (1_synth to 5_2_route, with the extraction of
5_2_route) are run r10's: no file that they read has changed since commit
46c84f7, so `make` in each later clean checkout, with build/ linked to the
same build folder, found their content keys unchanged and ran only the
stages after them. Every stage from 5_3_eco_shift on ran in this run.

Try t6 (commit 4da55f5) is signed off: `signoff run signoff/bwr.toml --out
build/signoff/bwr --record`, on the final database of a clean clone of that
commit, gave SIGNOFF PASS with 28 checks passing, and wrote the figures of
runs/signoff.csv.
`make signoff` in a clean clone of commit cfcbbf9 (that commit adds the
record figures and pictures to 4da55f5; build/ linked to the same build
folder, so no stage ran again) gave SIGNOFF PASS bwr: 29 passed, with the
record comparison (17 of 17 figures) passing, and then failed only on the
own clock latency report, which signoff/pending lists. The own checks in
that run: scan-shift PASS (16 chains of 925 and 926 flops, every flop
held), fourstate PASS, cell-mix PASS (110,951 standard cells, SLVT 1.5%,
utilization 58.5%), vga-latency PASS (12 cycles), clock-latency FAIL
(clk_ln insertion 365.3 ps, skew 130.9 ps; regions D, cfg and ungated 31.0,
26.4 and 30.2 ps over plan; port registers 40.6 to 43.1 ps from the mean;
clk_cfg 333.9 ps and 89.6% of the flops behind the regional gates pass).

Tries
=====

Each try ran `make` in a clean clone of the commit named, with build/
linked to the build folder of run r10.

=====  =======  ================================================  ===============================================
Try    Commit   Tool's lines                                      Cause and fix
=====  =======  ================================================  ===============================================
t1     7f2bece  5_3_eco_shift routed in a session of its own      The same stop as in run r10, at the same pin
                (flow/eco_stage.sh, flow/eco_route.tcl), from     and pass: the stop repeats exactly in a clean
                the database that its repair session saved:       session, so it is not a result of the router's
                ``Number of violations = 387`` after the second   state. The second attempt removed the wires of
                pass, then ``[ERROR DRT-1231] Pin                 the four signal nets on that cell and shuffled
                u_ffe.current\[0\]\[9\]$_DFF_P_/SI does not       each worker's net order (-or_seed 2, -or_k
                have access point``. Second attempt: 828 and      0.1); it stopped at two other pins in the same
                388 violations after the first two passes, then   pass. The SE pin's net is a scan-enable net,
                ``[ERROR DRT-1231] Pin u_ingress.u_gain           which the shift-mode repair does not touch: the
                .u_pair_phase.even_partial\[10\]$_DFF_P_/SE``     router stops on wires that the ECO kept. Why a
                and ``... u_status_drop.high\[10\]                kept wire ends where the session's access
                $_SDFFE_PP0P_/SI does not have access point``.    points are not was not found. The third attempt
                                                                  was stopped by hand.
t2     a5dd33d  5_3_eco_shift routes in full: every signal net    Shift-mode hold after the stage's extraction
                loses its wire and is routed again from its       +10.19 ps (margin 10), 0 endpoints below 10 ps:
                global-route guides; the 923 clock nets keep      the full routing cost no hold. 5_4_eco_func
                theirs. ``ECO route attempt 1: full, 0 earlier    (incremental) then repaired slew (27 pins),
                stop pins, 109597 wires removed``, 22,520         setup (36 buffers, 118 cells resized, 98 of
                violations after the first pass, 0 after the      them to another threshold voltage) and hold (1
                eighth, 48 min 05 s. 5_4_eco_func: ``final ...    buffer), routed incrementally with no stop (25
                30.404`` (setup) in the repair, then ``ECO        min 41 s), and read -134.6 ps of setup on its
                after: ... worst slack max -134.56``; sign-off:   extraction. On the worst path the net of the
                SIGNOFF FAIL, setup -134.6 ps on 8 endpoints,     resized _109549_ (INVx3, six loads 19 um apart)
                hold17903/A slew 321.3 ps (limit 320).            was timed at 13.6 fF on its Steiner estimate
                                                                  and extracted at 27.8 fF, and its stage took
                                                                  131.8 ps against 43.4 ps. The resizer times
                                                                  every net of a cell that it resizes or swaps
                                                                  to another threshold voltage from its Steiner
                                                                  tree, although the net keeps its pins and its
                                                                  route. New stage 5_5_eco_setup repairs in
                                                                  rounds, and gives the nets whose pins have not
                                                                  changed their extracted parasitics back after
                                                                  each round (flow/spef_keep.py).
t3     5cef04b  5_5_eco_setup rounds on restored parasitics:      Setup met the margin in the fourth round. The
                -56.6, -43.4, -3.9, +31.0 ps. The slew miss       slew miss sits behind an INVx1 driving 28 um of
                stayed: ``[INFO RSZ-0034] Found 1 slew            wire into an SRAM write-data input; the stage
                violations.`` in each round, and                  now replaces the driver of every pin over the
                ``hold17903/A 320.00 321.27 -1.27 (VIOLATED)``    limit less the 10% margin by the next stronger
                after the repair. Stopped by hand before          cell of its family. On 5_4's extraction this
                routing.                                          upsized two INVx1 drivers and left no pin over
                                                                  288 ps.
t4     cd47849  5_5_eco_setup: the rounds as in t3, then ``ECO    The stop again lies on a pin of a net that the
                slew pass 1: hold17903/A, driver _113103_         stage did not touch (a D pin of an ingress
                INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R`` and      staging register). The retry in a new session
                ``ECO slew pass 2: 0 pins over 288.0 ps``.        routed the whole strip again from the guides
                Incremental routing: 551, 104 and 84 violations   and ended clean; the extraction of the result
                after the first three passes, then ``[ERROR       read setup +26.9 ps and hold +8.2 ps, with no
                DRT-1231] Pin u_ingress.stage_data\[93\]$_DFF_    pin over the slew limit.
                P_/D does not have access point``. Attempt 2
                (full, -or_seed 2): 22,717 violations after the
                first pass, 0 at the end, 43 min 49 s.
                `signoff run --record` on the result: ``SIGNOFF
                FAIL bwr (not signed off): 27 passed; failed:
                electrical``, with ``fail capacitance/func/FF:
                1 pins over; worst _109322_/Y 23.38 fF (at most
                23.04)`` (the same in shift mode; 22.72 fF at
                SS, 22.98 fF at TT).
t5     5473f64  5_5_eco_setup with a 10% load margin in its       The load miss was mended in the repair, and the
                repair (``[INFO RSZ-0036] Found 1 capacitance     routing in full laid another net longer: the
                violations.``, 2 buffers) and routing in full     repair had left that pin under 288 ps. Stage
                from the first attempt (22,443 violations after   5_6_eco_vt now gives the driver of each pin over
                the first pass, 0 at the end, 49 min 37 s).       the slew limit less 5%, or over its load limit,
                Its extraction: setup +22.3 ps, hold +10.1 ps,    the SLVT cell of the same function and drive,
                ``u_ffe.g_group[3].g_lane[1].u_lane.y[7]          whose layout is the same, so that no routing is
                $_SDFF_PN0_/D 320.00 350.17 -30.17                needed. On t5's extraction it swapped _132088_
                (VIOLATED)``. Its sign-off was stopped.           (XOR2x2, RVT to SLVT) and left no pin over 304
                                                                  ps, setup and hold unchanged.
t6     4da55f5  5_6_eco_vt on t5's routing: ``ECO VT: 1           Signed off (section "Sign-off of try t6").
                drivers swapped, 0 pins still over the limits
                less the margin``, setup +22.3 ps and hold
                +10.1 ps on 5_5's extraction. Sign-off:
                ``SIGNOFF PASS bwr: 28 passed; not applicable:
                frozen, antenna, rebuilt, levels, faults,
                record``.
=====  =======  ================================================  ===============================================

ECO stages
==========

Each figure is the ECO session's own, on the extraction of its input before
the repair and on a new extraction of its saved database after routing
(worst over the slow and fast corners), at commit cd47849.

========================  ===================  ===================  ===================
Figure                    5_3_eco_shift        5_4_eco_func         5_5_eco_setup
========================  ===================  ===================  ===================
Mode                      shift                func                 func
Setup before, after       +287.8, +234.9 ps    -150.8, -134.6 ps    -134.6, +26.9 ps
Setup endpoints below 0   0, 0                 31, 8                8, 0
Hold before, after        -40.6, +10.2 ps      +10.2, +10.2 ps      +10.2, +8.2 ps
Hold endpoints below 0    192, 0               0, 0                 0, 0
Repair                    653 hold buffers     27 slew pins (36     4 rounds: 8 buffers,
                                               buffers, 9           34 resized (24 to
                                               resized); setup: 36  another Vt), 8 pin
                                               buffers, 118         swaps, 1 slew buffer;
                                               resized (98 to       1 driver upsized for
                                               another Vt), 31 pin  slew; no hold buffer
                                               swaps; 1 hold
                                               buffer
Cells changed, nets       676, 1,297           185, 411             38, 101
Routing                   full (109,597        incremental, 25 min  incremental: stop in
                          signal nets), 48     41 s                 the fourth pass
                          min 05 s                                  (DRT-1231); full in a
                                                                    new session, 43 min
                                                                    49 s
Peak memory of routing    42.4 GB              42.7 GB              42.4 GB
========================  ===================  ===================  ===================

The table gives try t4's 5_5_eco_setup. In try t6 (the one signed off),
5_5_eco_setup repaired with the 10% load margin (2 buffers for the load
miss, then the same rounds), changed 39 cells and 103 nets, routed in full
(22,443 violations after the first pass, 0 at the end, 49 min 37 s, peak
42.2 GB), and read setup +22.3 ps and hold +10.1 ps on its extraction;
5_6_eco_vt then swapped one driver to SLVT without routing.

5_4_eco_func's repair believed +30.4 ps of setup; its extraction read
-134.6 ps. 5_5_eco_setup's rounds show how far the Steiner estimates of the
resized cells' nets were from their routes: after each round, with the
extracted parasitics given back to every net whose pins had not changed,
setup read -56.6, -43.4, -3.9 and +31.0 ps, where the repair had ended each
round at +30 ps or more on its estimates. The nets that the stage changed
were then routed again in full, and extraction read +26.9 ps.

Sign-off of try t6
==================

`signoff run signoff/bwr.toml --out build/signoff/bwr --record` on the
final database of a clean clone of commit 4da55f5 (the stages up to
5_2_route from run r10, the later ones from tries t2, t6 and the finish):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bwr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst items, from report.json:

::

    setup/func/SS   +22.3 ps  u_ingress.ing_side[3]$_SDFF_PP0_/QN to
                              u_wander_restore.u_wander.u_record.group_high_sum[47]$_DFF_P_/D
    hold/shift/FF   +6.7 ps   axi_awaddr[4] to u_axi_regs.write_index[2]$_DFFE_PN_/D
    hold/func/FF    +10.1 ps  u_ffe.eq_sign[46]$_DFF_P_/QN to u_lms.u_gradient.sign_q[46]$_DFF_P_/D
    setup/shift/SS  +4,818 ps
    slew/func/SS    0 pins over; worst stage_word[12]$_DFF_P_/D 295.4 ps (at most 320)
    capacitance     0 pins over; worst _108235_/Y 20.01 fF at FF (at most 23.04)
    port_skew/func/FF/clk_ln  46.0 ps (at most 48.2)
    clock-pin slew at TT      48.4 ps (at most 60)
    drop/VDD 2.17 %, drop/VSS 2.77 % (at most 3)
    routing: 0 of 112,084 signal nets open, 0 violations, 0 shorts
    rtl: 15,547 of 15,547 registers, 278 outputs and 2,044 SRAM inputs proved equal to the RTL

=======================================  ==============  ==============
Figure                                   r09             r11
=======================================  ==============  ==============
Setup slack, worst mode and corner       +2.9 ps         +22.3 ps
Hold slack, worst mode and corner        +2.8 ps         +6.7 ps
Pins over the slew limit                 0               0
Static IR drop, VDD and VSS              2.17%, 2.72%    2.17%, 2.77%
Cell area                                16,065.5 um2    16,029.8 um2
Hold buffers in the final database       7,645           7,211
Wire length                              626,685 um      626,055 um
Power at TT, workload run                170.7 mW        170.5 mW
=======================================  ==============  ==============

Hold buffers of the final database by class (scripts/hold_buffers.tcl):
scan input 3,105, logic 2,403, mixed 1,131, flop data 355, SRAM input 214,
output ports 3; 7,211 in all.

Pictures
========

The placement and congestion pictures are run r10's (runs/img/r10_place.png,
runs/img/r10_congestion.png), since the ECO stages come after them. The
routed strip, its clock nets, the overview and the voltage map of try t6:

.. image:: img/r11_final.png

.. image:: img/r11_clock.png

.. image:: img/r11_overview.png

.. image:: img/r11_ir.png

Sign-off of try t4
==================

`signoff run signoff/bwr.toml --out build/signoff/bwr --record`, on the
final database of try t4 (commit cd47849):

::

    FAIL  electrical   11 of 13 items passed
            fail capacitance/func/FF: 1 pins over; worst _109322_/Y 23.38 fF (at most 23.04)
            fail capacitance/shift/FF: 1 pins over; worst _109322_/Y 23.38 fF (at most 23.04)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL bwr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst items:

::

    setup/func/SS   +26.9 ps  u_ingress.u_gain.u_histogram.bin_restart$_SDFF_PP0_/QN to
                              u_ingress.u_gain.u_histogram.counts[103]$_DFFE_PP_/D
    hold/shift/FF   +6.8 ps   axi_awaddr[4] to u_axi_regs.write_index[2]$_DFFE_PN_/D
    hold/func/FF    +8.2 ps   u_ffe.eq_sign[46]$_DFF_P_/QN to u_lms.u_gradient.sign_q[46]$_DFF_P_/D
    slew/func/SS    0 pins over; worst stage_word[12]$_DFF_P_/D 295.7 ps (at most 320)
    port_skew/func/FF/clk_ln  46.2 ps (at most 48.2)
    drop/VDD 2.17 %, drop/VSS 2.77 % (at most 3)

The record figures that this run wrote (runs/signoff.csv of the try) are
not committed, since the run failed.

The own checks on try t4's database (make own-checks): scan-shift PASS (16
chains, every flop held), fourstate PASS, cell-mix PASS (SLVT 1.5%,
utilization 58.5%), vga-latency PASS, clock-latency FAIL (insertion 365.6
ps, skew 131.1 ps; regions D, cfg and ungated 31.3, 26.8 and 30.6 ps over
plan; port registers 40.9 to 43.3 ps from the mean), listed in
signoff/pending. Hold buffers in the final database (scripts/hold_buffers.tcl):
7,211 (scan 3,105, logic 2,403, mixed 1,131, flop data 355, SRAM 214,
output ports 3).


