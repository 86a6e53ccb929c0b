.. ==========================================================================
.. release-1.0.rst : release notes of Admiralty-BWR 1.0
.. ==========================================================================

==========================
Admiralty-BWR release 1.0
==========================

Release 1.0 hands the block to chip integration from run r08. The block is
**not signed off**: the sign-off run ends SIGNOFF FAIL with the items below
open, so `signoff run signoff/bwr.toml --release` was not run, since its
bars allow nothing open.

1 Content
=========

The release is commit fa98adf, the commit that added these notes; releases are
named by commit, since the repository is handed over as its main branch
without tags. Its database, GDS and views
come from run r08 (runs/r08_regions_clones_grid.rst), made by `make gds` at
commit 455da43, whose flow files the release commit holds unchanged. The
run was made in the working checkout with a build folder of its own
(build/flow_r08), not from a clean checkout; every flow stage is keyed to the
content of its inputs, so `make signoff` and `make views` in a clean checkout
rebuild the same stages. The sign-off run of r08 (`signoff run --record`,
runs/signoff.csv) and the own scripts were run on that database, and `make
views` built the views from it into build/views.

The following table lists the deliverables of the requirements and where each
comes from.

=====================  ===================================================
Deliverable            Source
=====================  ===================================================
GDS                    build/views/bwr.gds, from make views
LEF                    build/views/bwr.lef
Timing abstract        build/views/bwr_func_SS.lib, _TT.lib and _FF.lib
Netlist, parasitics    build/views/bwr.v, bwr_SS.spef, bwr_TT.spef,
                       bwr_FF.spef
Constraints            build/views/bwr_func.sdc, bwr_shift.sdc, and
                       constraints/ for the block's own flow
Trunk plan             doc/plan.rst section 10
Latency report         build/views/clock_latency.rpt, make clock-latency
Integration notes      doc/integration.rst
=====================  ===================================================

No view is committed; make rebuilds each of them.

2 Open items
============

Every open item stands in signoff/pending with its figure. They are listed
in the following table with their best figure and cause.

==========================  ==================  ==========================================
Item                        Best figure (r08)   Cause
==========================  ==================  ==========================================
Setup (bwr:slack)           -35.4 ps, func SS,  region A to region B paths into the wander
                            14 endpoints        record sums, captured 37 ps before launch
Hold (bwr:slack)            -41.3 ps, shift     AXI inputs clocked about 50 ps after the
                            FF, 85 endpoints;   clk_shift port mean; shift-mode hold is
                            -1.8 ps, func FF,   repaired only before global routing
                            1 scan path
Slew (bwr:electrical)       7 pins, worst       nets out of small drivers after routing
                            358.4 ps (320)
Clock latency (own report)  insertion 361.5 ps  trunk of 182 ps to the east heads and
                            (350), skew 126.5   trees of 85 to 110 ps whose sinks spread
                            ps (80), port       over 40 to 70 ps; three trunk designs
                            registers 39 to 43  (r06, r07, r08) missed it
                            ps (35)
==========================  ==================  ==========================================

Sign-off's own clock check passes, with the clk_ln port registers within
44.7 ps of their mean against its 48 ps, and the static IR drop (2.17% VDD,
2.72% VSS) and the RTL equivalence pass.

3 Integration
=============

The Liberty abstract leaves the block's 5% derate out and reads hold up to
45 ps optimistic on port paths (run r08 record), so port paths are signed
off flat at the chip or with that margin. The SRAM view is typical only,
and every figure that rests on it is an estimate. doc/integration.rst gives
the abutment, clock entry, budgets, resets, scan, power and the trunk plan.
