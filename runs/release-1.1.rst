.. ==========================================================================
.. release-1.1.rst : release notes of Admiralty-BWR 1.1
.. ==========================================================================

==========================
Admiralty-BWR release 1.1
==========================

Release 1.1 hands the block to chip integration from run r09, which is
**signed off**: `signoff run signoff/bwr.toml -D flow=build/flow_r09
--record` ends SIGNOFF PASS in both modes at SS, TT and FF. The project's
own clock latency report fails and stays open (section 2).

1 Content
=========

The release is commit 23673af, the commit that added these notes; releases are
named by commit, since the repository is handed over as its main branch
without tags. Its database, GDS and views
come from run r09 (runs/r09_post_route_eco.rst), made by `make gds` with the
flow files of commit 0f1907a, which the release commit holds unchanged. Run
r09's stages up to detailed routing are run r08's, whose inputs are
unchanged; its build folder (build/flow_r09) began as a copy of run r08's
with the same stage keys, and only the two ECO stages and the final stage
ran. Every flow stage is keyed to the content of its inputs, so `make
signoff` and `make views` in a clean checkout rebuild the same stages; that
whole rebuild from a clean checkout was not run for this release. The
sign-off run and the own scripts were run on run r09's database, and `make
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

Changes from release 1.0: two post-route ECO stages (flow/eco.tcl) repair
shift-mode hold, then functional slew, setup and hold, on the extracted
routing. They close setup (-35.4 to +2.9 ps), hold (-41.3 to +2.8 ps) and
slew (7 pins over to none) of release 1.0.

2 Open items
============

==========================  ==================  ==========================================
Item                        Best figure (r09)   Cause
==========================  ==================  ==========================================
Clock latency (own report,  insertion 361.5 ps  trunk of 182 ps to the east heads and
signoff/pending)            (350), skew 126.5   trees of 85 to 110 ps whose sinks spread
                            ps (80), port       over 40 to 70 ps; three trunk designs
                            registers 39 to 43  (r06, r07, r08) missed it, and run r09
                            ps (35)             keeps run r08's tree
Margins                     setup +2.9 ps,      the ECO stages repair to their margins on
                            hold +2.8 ps        estimates that still read about 21 ps
                                                optimistic for changed nets
==========================  ==================  ==========================================

Sign-off's own clock check passes, with the clk_ln port registers within
44.8 ps of their mean against its 48 ps.

3 Integration
=============

The Liberty abstract leaves the block's 5% derate out and reads hold
optimistic on port paths (doc/integration.rst section 11), so port paths
are signed off flat at the chip or with that margin. The SRAM view is
typical only, and every figure that rests on it is an estimate.
doc/integration.rst gives the abutment, clock entry, budgets, resets, scan,
power and the trunk plan.

4 Correction after run r10
==========================

Section 1 says that `make signoff` in a clean checkout rebuilds the same
stages. Run r10 (runs/r10_clean_rebuild.rst) ran the whole flow from a
clean checkout of commit 46c84f7 on a new machine of the same kind, and its
stages up to detailed routing, whose inputs are unchanged since run r08,
gave other results than run r08's (5,140 hold buffers at the clock stage
against 5,599). The views of this release come from run r09's database and
are not rebuilt exactly by a clean checkout on another machine.
