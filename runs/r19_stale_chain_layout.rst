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
cycle. The flow is that of commit 821042f, as in run r18 from
5_3_eco_shift on. It runs ``make signoff`` in a clean clone of commit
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
(413.10 x 82.62 um core, 306 rows) at 54.0% utilization.

Where the run stands
====================

At the commit of this record the run is in placement.
