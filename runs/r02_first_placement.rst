.. ==========================================================================
.. r02_first_placement.rst : first placement of the full design
.. ==========================================================================

===================
r02 First placement
===================

The first RTL at 3 taps was taken through floorplan, power grid, scan swap,
global placement, repair and detailed placement. The report
(build/flow/reports/3_place_timing.rpt) gave these lines.

::

    standard cells (no taps)               131089
    buffers                                 21829
    WNS                                    -288.6 ps
    TNS                                 -352047.6 ps

    Failing endpoints by unit
      u_ffe.g_lane                                         1946
      u_lms.u_gradient                                      194
      u_slicer                                              105
      u_wander_restore.u_wander                              88

The worst paths started at one burst-number flop (eq_side[4]) that selected
the per-burst LMS and slicer settings for every lane, at a depth of 30 cells,
and in the FFE lanes' final adder and saturation. The wander estimator's
dividers missed by up to 184 ps.

The region C and D units were re-pipelined. The burst number is now known one
cycle ahead (eq_number_ahead), so the per-burst settings are registered before
use. The second coefficient broadcast stage is split into six copies, one per
group of eight lanes. The FFE tap sum has a third stage. The dividers use a
Booth carry-save product. The result is r03.
