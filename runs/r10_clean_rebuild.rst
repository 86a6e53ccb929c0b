.. ==========================================================================
.. r10_clean_rebuild.rst : the whole flow again from a clean checkout
.. ==========================================================================

==================================
r10 Rebuild from a clean checkout
==================================

Run r10 is `make signoff` in a clean checkout of commit 46c84f7 (the
flow files of run r09, commit 0f1907a), with an empty build folder on a
newly set-up machine of the same kind. It was to show that the committed
flow rebuilds run r09's sign-off from nothing. It did not get there: the
rebuild's stages differ from run r08's, whose inputs they share, and its
shift-mode ECO stage stopped in detailed routing, first on a pin without an
access point and, after three retries in the same session, on the router's
connectivity check.

Stages and times
================

Times are wall-clock times from the stage logs, on the stage's fixed
thread count (8 up to placement, 12 from the clock stage on).

==================  ==========  ===============================================
Stage               Time        Figures
==================  ==========  ===============================================
1_synth             3 min       100,919 cells at the floorplan
2_1 to 2_6          1 min       core 413.10 x 82.62 um, 306 rows, 54.0%
3_1 to 3_3          8 min       setup -3.3 ps after detailed placement
                                (estimate, flow/report_timing.tcl)
4_1 to 4_4          9 min       5,140 hold buffers at the clock stage, 83 in
                                shift mode; after repair setup +11.9 ps,
                                hold +10.3 ps (func), shift hold +14.6 ps
5_1_grt             24 min      no overflow, 26.13% of resources (M2 39.16%);
                                25 hold buffers; setup -108.7 ps on the
                                platform's wire values after repair
5_2_route           55 min      0 violations after 49 min 53 s of detailed
                                routing, peak 40.3 GB
5_3_eco_shift       40 min      stopped in detailed routing (DRT-1231)
5_3_eco_shift       2 h 30 min  again, with retries in one session: stopped
                                (DRT-0206)
==================  ==========  ===============================================

Not the same stages as run r08
==============================

Every stage up to 5_2_route has the same input content as in run r08
(``git diff 455da43 46c84f7`` touches no file that those stages read), the
same tool versions (OpenROAD 26Q2, Yosys 0.69+post) and the same thread
counts. Their results still differ from run r08's record:

==========================================  =============  =============
Figure                                      r08            r10
==========================================  =============  =============
Hold buffers at the clock stage             5,599          5,140
Hold buffers in shift mode (4_4_shift)      93             83
Hold buffers at global route                495            25
Global routing resources used, M2           26.3%, 39.8%   26.13%, 39.16%
Shift-mode ECO input: hold, endpoints < 0   -42.5 ps, 85   -40.6 ps, 192
Pins over the slew limit at the ECO input   7              52
==========================================  =============  =============

The first stage whose result was compared is the clock stage, so the
difference begins there or earlier; where it begins was not found. Run r08
ran on another machine of this kind. On this machine the shift-mode ECO's
routing stopped at the same pin, in the same pass, in both of its runs; across
the two machines the stages did not repeat, so run r09's figures are not a
property of the committed flow alone.

The ECO stages on a new layout
==============================

5_3_eco_shift read its input as follows (ECO session, extracted parasitics,
worst over the slow and fast corners):

::

    ECO before: mode shift
    worst slack max 287.84
    worst slack min -40.57
    ECO before: hold endpoints below 0 ps: 192
    ECO before: hold endpoints below 10 ps: 401
    [INFO RSZ-0032] Inserted 653 hold buffers.
    ECO: 676 new or resized cells
    ECO: 1297 nets touched, 0 wires removed

Its detailed routing then stopped in the third pass, 23 minutes in:

::

    [INFO DRT-0199]   Number of violations = 387.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_ffe.current\[0\]\[9\]$_DFF_P_/SI does not have access point
    Error: eco_shift.tcl, 9 DRT-1231

The router's pin access found an access point for every pin
(``#stdCellPinNoAp = 0``), with the same 562 unique cells and 13,039 via
access points as the routing of 5_2_route. The error comes from a routing
window that holds the pin's net but none of the pin's access points; run
r09's two ECO routings on run r08's layout never met it.

Commit e9c7272 made the ECO stages catch the stop, remove the wires of the
other nets on the named pin's cell and route again in the same session, at
most six times. The stage was run again with it (from 5_2_route, whose
inputs had not changed):

=======  =====================================================  ==========  ==============
Routing  Stop                                                   Markers     Nets freed
                                                                after the
                                                                first pass
=======  =====================================================  ==========  ==============
1        DRT-1231 at u_ffe.current[0][9]$_DFF_P_/SI, third      785         4 on 1 cell
         pass
2        DRT-1231 at u_ingress.u_gain.u_pair_phase              1,211       4 on 1 cell
         .even_partial[10]$_DFF_P_/SE and u_burst_timer
         .u_counters.u_status_drop.high[10]$_SDFFE_PP0P_/SI,
         third pass
3        DRT-1231 at u_burst_timer.u_counters.u_status_drop     1,596       4 on 1 cell
         .high[10]$_SDFFE_PP0P_/SI, third pass
4        DRT-0206 in the fourth pass                            1,985       \-
=======  =====================================================  ==========  ==============

The fourth routing passed the third pass and then stopped:

::

    [INFO DRT-0195] Start 3rd optimization iteration.
    Error: scan_out[14] 1 pin not visited #guides = 21
    Error: axi_rdata[3] 1 pin not visited #guides = 16
    Error: checkConnectivity break, net axi_rdata[3]
    [ERROR DRT-0206] checkConnectivity error.

Each routing redoes the whole strip (pin access 6 minutes, first pass 16
minutes), so each stop cost about 25 minutes. The marker count after the
first pass rose with each routing although each began from the same
database with a few more nets freed, and the fourth broke the router's own
connectivity check on nets that the ECO had not touched: the router's state
after an error is not clean, and a routing again in the same session is not
a retry. Commit 1dabe99 (freeing every pin that a stop names) was never run
in a flow, and commit a9fd039 takes both back out; eco.tcl records the
finding where it routes.

Status
======

Run r10 stopped in 5_3_eco_shift 5 hours 17 minutes after it began; it has no
5_4_eco_func, GDS or sign-off, and no own check ran on it. Nothing of run
r10 replaces a figure of run r09. Open from this run:

- The stage results up to detailed routing do not repeat across machines
  of one kind; the first stage where they part was not found.
- The ECO routing stops on pins without an access point on this layout. A
  retry must start a new session from a database saved before detailed
  routing, with the nets around the named pins freed; it was not written
  or run.
- `make signoff` from a clean checkout has therefore not given SIGNOFF
  PASS.

Pictures
========

The placed strip and the congestion map of global routing. Demand is
highest over the SRAM row and along its north edge; global routing had no
overflow.

.. image:: img/r10_place.png

.. image:: img/r10_congestion.png
