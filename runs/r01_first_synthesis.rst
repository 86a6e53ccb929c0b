.. ==========================================================================
.. r01_first_synthesis.rst : cell counts per tap count
.. ==========================================================================

================================
r01 First synthesis and FFE_TAPS
================================

The whole design was synthesised by ORFS at SS (WC libraries, LVT then RVT)
for each accepted tap count. The first pass used ``SYNTH_ARGS = -noabc`` and
an empty adder map. It was repeated with ``ABC_AREA = 1`` once the region C
units had been re-pipelined. The counts are listed below.

===========  ======================  ======================  ==================
FFE_TAPS     Cells, -noabc (RTL of   Cells, ABC_AREA = 1     Area um2 with
             52d2d25)                (RTL of b02c696)        macros, ABC_AREA
===========  ======================  ======================  ==================
2            98,133                  100,955                 17,229
3            115,877                 121,811                 19,980
4            135,662                 141,628                 22,787
===========  ======================  ======================  ==================

Each tap costs about 20,000 cells, twice the plan's 10,000, and the base
without taps is about 60,000 cells against the plan's 20,000. Unit counts
from the RTL authors' own synthesis (ASAP7, ABC speed script) show where the
plan was short.

=============  ===========  ==============
Unit           Cells        Plan estimate
=============  ===========  ==============
ingress, gain  10,719       4,500
burst timer    4,365        600
wander         14,691       8,000
restore        4,701        4,000
ffe, 3 taps    47,874       23,000
lms, 3 taps    10,839       6,000
slicer         7,161        1,500
=============  ===========  ==============

The FFE lane is 13 Booth rows, a counter tree and a carry-propagate adder
per output at two taps, and the slicer needs 49 quantizers of three
comparators. The rule is to take the tap count whose placed count comes
nearest 50,000, so FFE_TAPS is 2 (101,779 placed cells in r04). The locked
size limit is 100,000 cells with the check's 1.5 factor, so 2 and 3 taps both
fit it. The design is about twice the planned instance count, and the outline
was re-derived from this synthesis (r04).

``ABC_AREA = 1`` placed at -96 ps against -147 ps for the default script on
the same intermediate RTL at 2 taps, with 1% less area, and is kept.
