.. ==========================================================================
.. r03_repipelined_placement.rst : placement after re-pipelining
.. ==========================================================================

=========================================
r03 Placement after re-pipelining, 2 taps
=========================================

With the re-pipelined RTL, FFE_TAPS = 2 and ``ABC_AREA = 1``, placement met
timing at SS with ideal clocks.

::

    standard cells (no taps)               101717
    buffers                                  4160
    utilization                              54.5 %
    WNS                                      67.8 ps
    TNS                                       0.0 ps

The mutation check's run without a mutant then failed on this RTL as Yosys
reads it, while it passed in simulation::

    BENCH FAIL cycle 1203 fec_soft expected 0xfffffffdb6fffd2d9b6ff4bf4b64bffff4bf
                                   actual   0x924924900024900900024024024024924024

A random comparison of each unit against its own Yosys reading found the
difference in the gain unit's per-burst trim, written through a part-select
with a variable index (``bank_trim[result_number[11] * 8 +: 8] <= ...``).
Yosys wrote only byte 0. The netlist of this run is therefore not the RTL's
function, and its figures are not kept. The fix is r04.
