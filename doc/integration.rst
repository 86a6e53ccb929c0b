.. ==========================================================================
.. integration.rst : notes for placing the block in the OLT chip
.. ==========================================================================

===============================
Admiralty-BWR integration notes
===============================

1 The block
===========

Admiralty-BWR restores baseline wander and gain for one 50G PON OLT receive
port. It is one flat hardened block, ``bwr``, in ASAP7. Samples from the AFE
and the VGA code enter and leave on the west edge, and the FEC, MAC and
AXI4-Lite ports are on the east edge. Fourteen fakeregfile_128x64 macros
stand in one row along the south edge. The OLT chip places eight copies,
stacked north to south.

The outline is frozen. Its figures are listed in the following table.

=====================  ====================================
Figure                 Value
=====================  ====================================
Die                    418.5 x 83.7 um (35,028.5 um2)
Core                   413.10 x 82.62 um, 306 rows of 0.27 um
Core inset             2.7 um west and east, 0.54 um north
                       and south
Signal layers          M1 to M7
Top supply layers      M8 straps, M9 straps and power pins
=====================  ====================================

Figures in these notes come from run r07 (runs/r07_grid_and_tree_fixes.rst)
and from ``make views`` on its routed database, unless a row names another
source. The power grid and the clock trunk are being redesigned, and the
figures that will change with that run are marked "(r07)".

2 Hand-off views
================

``make views`` builds every view from the routed database
(build/flow/results/6_final.odb) and the constraints into build/views/. The
files are listed in the following table, with their sizes from run r07.

=========================  ===================================================  =========
File                       Content                                              Size
=========================  ===================================================  =========
bwr.gds                    routed layout, streamed by the flow                  157.0 MB
bwr.lef                    abstract: outline, pins, obstructions, M9 supply     0.16 MB
                           pins
bwr_func_SS.lib            timing abstract, functional mode, SS 0.63 V 100 C    0.55 MB
bwr_func_TT.lib            the same at TT                                       0.55 MB
bwr_func_FF.lib            the same at FF                                       0.55 MB
bwr.v                      netlist of the routed block, without fill and taps   14.1 MB
bwr_SS.spef                parasitics (OpenRCX with the platform's rules)       160.8 MB
bwr_TT.spef                the same                                             160.8 MB
bwr_FF.spef                the same                                             160.8 MB
bwr_func.sdc               functional mode constraints for the top              5.5 kB
bwr_shift.sdc              scan shift mode constraints for the top              3.6 kB
clock_latency.rpt          built clock latency against the trunk plan           1.7 kB
abstract_compare.rpt       port slack of the abstract against the layout        4.1 kB
=========================  ===================================================  =========

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. The kit has no layout for fakeregfile_128x64, so the GDS
holds the macros as empty cells, and the chip's GDS merge must allow them.
The netlist leaves out filler and tap cells, which have no timing view.

Each Liberty view is written by OpenSTA's write_timing_model in a session
with that corner alone, from the functional SDC without its driving cells.
With several corners loaded, the fast view would get the slow
clock-to-output, and a driving cell on the clock port would be counted into
every arc. The SRAM has a typical view only, which every corner reads, so
arcs that pass through a macro are estimates. No port arc does, since every
port is registered next to its pin. VDD and VSS are pg_pins, so the signal
pins are those of the LEF. The model leaves out the block's derates, and
section 11 gives what that costs.

The shift mode has no Liberty view. Scan is timed flat or on the tester's
own terms with bwr_shift.sdc.

3 Outline, pins and abutment
============================

3.1 Abutment
------------

Copies abut on the north and south edges with nothing between them. No pin
stands on those edges, and the core stands 0.54 um inside each of them, so
the rows and rails of two copies never meet. The LEF allows the block in its
own orientation and mirrored about the x axis (SYMMETRY X). Mirroring leaves
the x positions of the M9 straps unchanged.

The abstract obstructs M1 to M8 over the whole outline. On M4 and M6 the
obstruction leaves a notch one minimum spacing wide around each pin, so that
the chip's router can reach it from outside. No chip signal may be routed
across a copy.

3.2 Pins
--------

Signal pins stand on the west and east edges only, each 0.240 x 0.032 um.
Along each edge the pins are spread evenly over the core's height from south
to north, alternating between M4 and M6, with each bus in bit order and bit
0 to the south. The groups are listed in the following table.

=====  ==========================================================  ====  ====
Edge   Ports                                                       M4    M6
=====  ==========================================================  ====  ====
West   adc_data, adc_valid, vga_code, vga_update, clk_ln,          159   158
       rst_ln_n, clk_shift, test_mode, scan_en, scan_in
East   fec_*, cfg_sync, mac_*, clk_mac, rst_mac_n, axi_*,          194   194
       scan_out
=====  ==========================================================  ====  ====

The clock pins stand at the middle of their edges, clk_ln on M6 at y 43.152
um and clk_mac on M4 at y 44.508 um. The interface specification gives the
function of every port.

4 Power
=======

4.1 Supply pins
---------------

The block's power pins are its M9 straps, 1.6 um wide and upright, from y
0.531 to 83.169 um. The following table gives their positions.

=====  ======  ======================  ==============
Net    Straps  Centres (um)            Pitch (um)
=====  ======  ======================  ==============
VSS    66      x = 4.3 + 6.4 k         6.4
VDD    65      x = 7.5 + 6.4 k         6.4
=====  ======  ======================  ==============

The straps stop 0.531 um inside the north and south edges, so the straps of
abutted copies do not touch, and each copy takes its supply from bumps on
its own straps. The rest of M9 over the block is obstructed.

4.2 Bump plan
-------------

Power is planned to enter from the chip's bumps, with VDD and VSS
alternating. Because a copy is 83.7 um high, it can lie under a single row of
bumps. Run r07 was signed off for that case, with one row along the north
core edge (y 82.5 um), each bump a point on the nearest M9 strap of its net.
The sources are listed in the following table.

=====  ====================================================
Net    Sources, x (um)
=====  ====================================================
VDD    39.5, 122.7, 199.5, 282.7, 359.5
VSS    4.3, 81.1, 157.9, 241.1, 317.9, 401.1
=====  ====================================================

The static drop from these sources is 12.2% on VDD and 18.8% on VSS (r07),
against a limit of 3% per rail. The grid is being redesigned for
two bump rows on a 40 um pitch with 20 um pads, and the chip's bumps must
land on the block's straps at least that densely. The limit of 3% belongs to
the block. If the chip puts any grid between a bump and the straps, its drop
adds to the block's, and the two must share the 3%.

4.3 Power at the workload
-------------------------

The power of the sustained workload run (5,396 ns on the final netlist, TT,
extracted parasitics) is listed in the following table (r07).

=========================  ==========
Part                       mW
=========================  ==========
SRAM macros                102.3
Sequential cells           26.5
Combinational cells        24.1
Clock network              17.7
Total                      170.6
=========================  ==========

Leakage is 1.9 mW of the total. The SRAM figure comes from the typical-only
fakeregfile_128x64 view and is an estimate. The static drop analysis counts
each macro at 1.8 mW, which is the specification's figure for the SRAMs.

5 Clocks
========

5.1 Clocks at the boundary
--------------------------

The clocks are listed in the following table. Insertion is the latest
sink's late arrival at the slow corner, with the 5% derate, from the
latency report.

=========  =====  ===========  =========  ==========  ==============
Clock      Pin    Frequency    Period     Insertion   Insertion
                               (ps)       limit (ps)  (ps)
=========  =====  ===========  =========  ==========  ==============
clk_ln     west   1036.8 MHz   964.5      350         446.5 (r07)
clk_cfg    \-     518.4 MHz    1929.0     420         393.4 (r07)
clk_mac    east   311.04 MHz   3215.0     \-          \-
clk_shift  west   100 MHz      10000      \-          \-
=========  =====  ===========  =========  ==========  ==============

The insertion limits are the same in every port slice, so the interfaces that
the copies share with the chip hold their budgets when the chip delivers
clk_ln to every copy's pin and to the control processor's divider with
matched arrival. The clk_ln limit is missed by 96.5 ps in run r07, and the
redesigned trunk is meant to close it. Until then the chip must take the
built insertion from the Liberty views rather than from the limit.

clk_ln enters at the west pin and passes the root mux, which selects
clk_shift in shift mode, before the trunk. clk_cfg has no pin. It is made
inside the block by a clock gate on the clk_ln tree that passes every second
clk_ln edge, in the phase set by cfg_sync (section 6). clk_mac is
asynchronous and crosses into the block only through the MAC port's FIFOs
and the reset synchronizers.

5.2 Insertion in the timing abstract
------------------------------------

Each Liberty view carries the clock tree of clk_ln and clk_mac as
min_clock_tree_path and max_clock_tree_path arcs on the clock pin, without
derates. The following table gives the rising-edge values (r07).

=========  ==========  ==========  ==========
Arc        SS (ps)     TT (ps)     FF (ps)
=========  ==========  ==========  ==========
clk_ln     316 to 420  250 to 334  213 to 298
clk_mac    95 to 109   71 to 82    59 to 68
=========  ==========  ==========  ==========

The registers behind the clk_cfg gate are timed on clk_ln in the abstract,
with the gate's insertion, because a Liberty cell cannot hold a clock made
inside it. bwr_func.sdc gives the AXI4-Lite ports a multicycle of two clk_ln
cycles for that reason (section 7).

6 cfg_sync and the clk_cfg phase
================================

The rising edge of cfg_sync sets the clk_cfg phase and the line time T = 0
(block specification, sections 3.1 and 7.2). The MAC computes the
descriptors' start times on the same line time, and the control processor's
divider must make the same clk_cfg phase. The chip therefore follows these
rules:

- one register on clk_ln drives cfg_sync to all eight ports and to the
  processor's divider,
- each copy's cfg_sync pin meets its input budget (section 7), so that every
  copy sees the rise on the same clk_ln edge,
- cfg_sync rises once after clk_ln starts and before the first AXI transfer
  and the first descriptor,
- cfg_sync rises again after every return from shift mode, because scan
  leaves the phase flop and the line time at arbitrary values.

The first clk_cfg edge after the rise is the clk_ln edge one cycle after the
one that samples cfg_sync. A reset changes neither the phase nor the line
time, so cfg_sync need not rise after a reset. A later rise restarts the line
time in every copy at once, and descriptors queued before it keep start
times on the old base.

7 Port budgets
==============

Every port is registered next to its pin. The outside budget is what the
chip may use, and it counts from the mean clock arrival at the port
registers. The block's SDC takes that arrival at a reference register, one
whose arrival is the mean. bwr_func.sdc writes the same budgets against the
clock pin, so they include that register's late arrival at SS for setup and
its early arrival at FF for hold. The following table gives both (r07 for
the pin values).

====================  ===  =========  ===========  ============  ============
Ports                 Dir  Clock      Outside      At the pin,   At the pin,
                                      budget (ps)  max (ps)      min (ps)
====================  ===  =========  ===========  ============  ============
adc_data, adc_valid,  in   clk_ln     385          779.0         225.1
cfg_sync
vga_code, vga_update  out  clk_ln     435          41.0          -225.1
fec_*                 out  clk_ln     385          -9.0          -225.1
axi_* inputs          in   clk_cfg    1000         1389.7        225.4
axi_* outputs         out  clk_cfg    1000         610.3         -225.4
mac_* inputs          in   clk_mac    1600         1723.2        62.0
mac_* outputs         out  clk_mac    1600         1476.8        -62.0
====================  ===  =========  ===========  ============  ============

The minimum budgets are 0 ps. Inputs are driven by BUFx4_ASAP7_75t_R, and
outputs drive 10 fF. A longer wire on the chip needs a repeater near the
pin. In the functional mode the scan ports carry the ADC and FEC budgets,
and in shift mode every port has 3.0 ns both ways on clk_shift.

In bwr_func.sdc clk_cfg is a virtual clock with the block's phase. The AXI
inputs have a multicycle of 2 (setup, end) and 1 (hold, end), and the AXI
outputs 2 (setup, start) and 1 (hold, start), because the abstract times
their registers on clk_ln. A chip SDC that names the ports of a copy must
repeat these exceptions on that copy's pins.

8 Resets
========

rst_ln_n resets the clk_ln and clk_cfg logic and rst_mac_n the clk_mac logic.
Both are active low, asserted asynchronously and released through
synchronizers inside the block, so the chip may assert and release them at
any time and in either order. Both clocks must run during either reset. The
SDC keeps a bound of one clk_ln period from each reset pin and no hold check.
The minimum lengths are derived in section 7.4.1 of the block specification
and listed in the following table.

=========  =================  =======
Reset      Minimum length     Time
=========  =================  =======
rst_ln_n   32 clk_ln cycles   30.9 ns
rst_mac_n  8 clk_mac cycles   25.7 ns
=========  =================  =======

The reset sequence at power-up is as follows.

1. Start clk_ln and clk_mac, with test_mode at 0.
2. Assert rst_ln_n and rst_mac_n.
3. Hold each for at least its minimum length.
4. Release both.
5. Raise cfg_sync from the chip's cfg_sync register (section 6).

During rst_ln_n the AXI4-Lite master keeps its valid signals low, as the
protocol's reset rule requires, and a transfer in flight is lost on both
sides. The MAC offers descriptor words only while mac_desc_ready is 1, which
stays 0 until both sides are out of reset. A reset of one side alone clears
both FIFOs, and the first status word after an rst_ln_n carries the reset
flag.

9 Scan and test mode
====================

The block has a functional mode and a scan shift mode. In shift mode
test_mode and scan_en are 1, the clk_ln root selects clk_shift, the clk_mac
mux takes the clk_ln tree's east end and every clock gate is held open. The
chains are listed in the following table (r07).

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Chains                   16, scan_in[i] on the west edge to
                         scan_out[i] on the east edge
Length                   924 or 925 flops
Lockup latches           26 (DLLx1), where a chain changes clock tree
Output polarity          inverted (SDFHx1 has QN only)
Shift clock              clk_shift, 100 MHz
=======================  ==========================================

Synchronizer stages are not on the chains. The mux selects are static, so
the clocks must stop while test_mode changes. The entry sequence is as
follows.

1. Stop clk_ln and clk_mac.
2. Set test_mode to 1.
3. Start clk_shift and shift with scan_en at 1.

The exit is the same in reverse order. Stop clk_shift, set test_mode to 0 and
start clk_ln and clk_mac. Then apply rst_ln_n and rst_mac_n as in section 8
and raise cfg_sync.

10 Clock trunk plan and latency report
======================================

The trunk runs from the clk_ln pin east along the strip, with four regional
gates: A (ingress and gain), B (estimator and delay line), C (restore, FFE
and LMS) and D (slicer and outputs). The plan gives every region and every
clk_cfg sink 310 ps from the clk_ln pin at the slow corner, and each region's
built latency must lie within 25 ps of it (block specification, section
10). The heads of run r07 stand as in the following table (r07).

========  ======  ======  =====
Head      x (um)  y (um)  Sinks
========  ======  ======  =====
Gate A    126.5   50.5    2,043
Gate B    93.1    37.4    2,398
Gate C    253.2   41.4    8,300
Gate D    370.7   41.4    569
clk_cfg   401.6   67.0    177
Ungated   394.9   46.4    1,164
========  ======  ======  =====

clock_latency.rpt is the latency report of the routed block, made by
``make views`` with the project's latency script at the slow corner on the
extracted layout. Its region means are listed in the following table
(r07).

=======  =====  ==========  ========  =======
Region   Plan   Built mean  Latest    Within
         (ps)   (ps)        (ps)      25 ps
=======  =====  ==========  ========  =======
A        310    395.0       430.9     no
B        310    398.7       446.5     no
C        310    395.2       417.6     no
D        310    382.2       387.7     no
clk_cfg  310    389.1       393.4     no
Ungated  310    373.1       377.2     no
=======  =====  ==========  ========  =======

The skew over every clk_ln sink is 111.2 ps against 80 ps, and 89.6% of the
flops stand behind the regional gates (limit 85%). The trunk is being
redesigned with cloned regional gates, and the gate positions, latencies and
skew will change with that run.

11 Accuracy of the abstract
===========================

abstract_compare.rpt times eleven port paths, one or more of each
interface, at each corner twice. The first is on the full routed block with
its own SDC, and the second on the Liberty view in a one-cell top with the
same budgets, drivers, loads and derates. The following table gives the
range of the difference, abstract slack less layout slack, over those paths
(r07).

======  ================  ================
Corner  Setup (ps)        Hold (ps)
======  ================  ================
SS      -24.9 to +36.7    -24.6 to +51.6
TT      -17.2 to +26.6    -18.4 to +39.2
FF      -14.5 to +21.5    -15.4 to +30.2
======  ================  ================

A positive difference means that the abstract shows more slack than the
layout. write_timing_model sets the SDC's derates aside while it times the
block, so the arcs leave out the block's 5% derate on its own paths and
clock tree. The ADC, cfg_sync and MAC inputs and every output hold path come
out optimistic by about that much, and the AXI inputs and the output setup
paths pessimistic by up to 25 ps. The largest differences are at the slow
corner, where the clock tree is longest. adc_data[268], which misses hold by 1.0 ps
at FF on the layout, shows +13.8 ps on the abstract. Port paths must
therefore be signed off flat at the chip, with bwr.v and each copy's SPEF
(read_spef -path), or with the largest hold difference of the table as a
margin.

12 Open items
=============

The following are not delivered or not checked:

- two abutted copies have not been checked together for DRC,
- the figures that rest on the typical-only SRAM view are estimates,
- the timing abstract leaves out the block's derates (section 11), and the
  shift mode has none,
- the clk_ln insertion, the skew, the region latencies and the static drop
  miss their limits in run r07, and the redesign will change them,
- the design is not signed off (README).
