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

Figures in these notes come from run r08 (runs/r08_regions_clones_grid.rst),
from its sign-off and from ``make views`` on its routed database, unless a
row names another source; those marked "(r09)" come from run r09
(runs/r09_post_route_eco.rst), which is run r08 with two post-route ECO
stages, and from ``make views`` on its database. Run r09 is signed off, and
section 12 lists what the chip must allow for.

2 Hand-off views
================

``make views`` builds every view from the routed database
(results/6_final.odb of the run) and the constraints into build/views/. The
files are listed in the following table, with their sizes from run r09.

=========================  ===================================================  =========
File                       Content                                              Size
=========================  ===================================================  =========
bwr.gds                    routed layout, streamed by the flow                  161.5 MB
bwr.lef                    abstract: outline, pins, obstructions, M9 supply     0.16 MB
                           pins
bwr_func_SS.lib            timing abstract, functional mode, SS 0.63 V 100 C    0.55 MB
bwr_func_TT.lib            the same at TT                                       0.55 MB
bwr_func_FF.lib            the same at FF                                       0.55 MB
bwr.v                      netlist of the routed block, without fill and taps   13.7 MB
bwr_SS.spef                parasitics (OpenRCX with the platform's rules)       166.0 MB
bwr_TT.spef                the same                                             166.0 MB
bwr_FF.spef                the same                                             166.0 MB
bwr_func.sdc               functional mode constraints for the top              5.5 kB
bwr_shift.sdc              scan shift mode constraints for the top              3.7 kB
clock_latency.rpt          built clock latency against the trunk plan           3.0 kB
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

The block's power pins are its M9 straps, 2.0 um wide and upright, from y
0.531 to 83.169 um, with 1.0 um between the VSS and VDD strap of a pair. The
following table gives their positions (r08).

=====  ======  ======================  ==============
Net    Straps  Centres (um)            Pitch (um)
=====  ======  ======================  ==============
VSS    69      x = 3.7 + 6.0 k         6.0
VDD    69      x = 6.7 + 6.0 k         6.0
=====  ======  ======================  ==============

Below the pins the grid has M8 straps of the same size across the strip,
M7 straps 0.544 um wide every 1.664 um, M6 straps every 5.4 um and M5 straps
at a third of the SRAM pitch, with two VDD and VSS pairs in every channel
between SRAM halos. M8 and M9 carry no signal wires. The block
specification (section 9.5) gives the grid in full.

The straps stop 0.531 um inside the north and south edges, so the straps of
abutted copies do not touch, and each copy takes its supply from bumps on
its own straps. The rest of M9 over the block is obstructed.

4.2 Bump plan
-------------

Power enters from the chip's bumps, which lie on a 40 um pitch in both
directions, with VDD and VSS alternating along a row and each row shifted by
40 um from the next. Each bump lands on a redistribution pad about 20 um
across, whose vias reach every M9 strap of its net with a centre within 10 um
of the bump centre. Because a copy is 83.7 um high, at most offsets it lies
under two rows. The block is signed off for the worst offset found in the
block specification (section 9.5.1), with rows at y 39.0 and 79.0 um, and
each bump is fed as one point on every strap of its net under its pad. The
bump centres are listed in the following table, which gives 34 feed points
for each net.

==========  =====  =======================================
Row y (um)  Net    Bump centres, x (um)
==========  =====  =======================================
39.0        VDD    60, 140, 220, 300, 380
39.0        VSS    20, 100, 180, 260, 340, 420
79.0        VDD    20, 100, 180, 260, 340, 420
79.0        VSS    60, 140, 220, 300, 380
==========  =====  =======================================

A bump at x 420 um lies beyond the east edge, and its pad reaches the
easternmost strap of its net. The static drop from these sources is listed
in the following table (r08), against a limit of 3% of 0.7 V per rail.

=====  ======  =======  ==========================================
Net    Drop    Drop     Worst point
       (%)     (mV)
=====  ======  =======  ==========================================
VDD    2.17    15.2     SRAM g_bank[0].g_slice[2], (180.4, 17.5) um
VSS    2.72    19.1     SRAM g_bank[0].g_slice[1], (149.6, 17.1) um
=====  ======  =======  ==========================================

Both rails meet the limit, VSS with 1.9 mV to spare. The chip's bumps must
land on the block's straps at least as densely as this plan. Other offsets
of the array gave lower drops in the specification's estimate, but they were
sampled, not searched. The limit of 3% belongs to the block. If the chip puts
any grid between a bump and the straps, its drop adds to the block's, and
the two must share the 3%, which leaves the chip 0.28% on VSS.

4.3 Power at the workload
-------------------------

The power of the sustained workload run (5,389 ns on the final netlist, TT,
extracted parasitics) is listed in the following table (r08).

=========================  ==========
Part                       mW
=========================  ==========
SRAM macros                102.35
Sequential cells           26.91
Combinational cells        24.34
Clock network              17.06
Total                      170.67
=========================  ==========

Leakage is 1.92 mW of the total. The SRAM figure comes from the typical-only
fakeregfile_128x64 view and is an estimate. The static drop analysis counts
each macro at its view's power plus 1.8 mW, which is the specification's
figure for the SRAMs. The activity comes from a run without cell delays, so
glitch power is left out.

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
clk_ln     west   1036.8 MHz   964.5      350         361.5 (r08)
clk_cfg    \-     518.4 MHz    1929.0     420         330.1 (r08)
clk_mac    east   311.04 MHz   3215.0     \-          \-
clk_shift  west   100 MHz      10000      \-          \-
=========  =====  ===========  =========  ==========  ==============

The insertion limits are the same in every port slice, so the interfaces that
the copies share with the chip hold their budgets when the chip delivers
clk_ln to every copy's pin and to the control processor's divider with
matched arrival. The clk_ln limit is missed by 11.5 ps in run r08 (96.5 ps in
run r07), so the chip must take the built insertion from the Liberty views
rather than from the limit.

clk_ln enters at the west pin and passes the root mux beside the pin, which
selects clk_shift in shift mode, before the trunk (section 10). clk_cfg has no pin. It is made
inside the block by a clock gate on the clk_ln tree that passes every second
clk_ln edge, in the phase set by cfg_sync (section 6). clk_mac is
asynchronous and crosses into the block only through the MAC port's FIFOs
and the reset synchronizers.

5.2 Insertion in the timing abstract
------------------------------------

Each Liberty view carries the clock tree of clk_ln and clk_mac as
min_clock_tree_path and max_clock_tree_path arcs on the clock pin, without
derates. The following table gives the rising-edge values (r08).

=========  ==========  ==========  ==========
Arc        SS (ps)     TT (ps)     FF (ps)
=========  ==========  ==========  ==========
clk_ln     227 to 341  173 to 282  144 to 253
clk_mac    95 to 109   72 to 83    59 to 69
=========  ==========  ==========  ==========

The latest value at SS lies 20 ps below the latency report's 361.5 ps,
which counts the 5% derate.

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
its early arrival at FF for hold. The following table gives both (r08 for
the pin values).

====================  ===  =========  ===========  ============  ============
Ports                 Dir  Clock      Outside      At the pin,   At the pin,
                                      budget (ps)  max (ps)      min (ps)
====================  ===  =========  ===========  ============  ============
adc_data, adc_valid,  in   clk_ln     385          691.8         180.6
cfg_sync
vga_code, vga_update  out  clk_ln     435          128.2         -180.6
fec_*                 out  clk_ln     385          78.2          -180.6
axi_* inputs          in   clk_cfg    1000         1328.9        206.4
axi_* outputs         out  clk_cfg    1000         671.1         -206.4
mac_* inputs          in   clk_mac    1600         1722.1        61.9
mac_* outputs         out  clk_mac    1600         1477.9        -61.9
====================  ===  =========  ===========  ============  ============

The minimum budgets are 0 ps. Inputs are driven by BUFx4_ASAP7_75t_R, and
outputs drive 10 fF. A longer wire on the chip needs a repeater near the
pin. In the functional mode the scan ports carry the ADC and FEC budgets,
and in shift mode every port has 3.0 ns both ways on clk_shift.

Sign-off takes the mean clock arrival at each clock's port registers and
judges the largest offset from it, which must stay within 5% of the period. The
following table gives both (r08).

=========  =====  ===========  ===========  ===========  ==========  ======
Clock      Regs   Mean SS      Mean TT      Mean FF      Offset SS   Limit
                  (ps)         (ps)         (ps)         (ps)        (ps)
=========  =====  ===========  ===========  ===========  ==========  ======
clk_ln     456    283.6        226.5        196.8        43.3        48.2
clk_cfg    85     303.8        251.1        224.8        2.3         96.5
clk_mac    63     111.9        83.0         67.7         2.5         160.8
=========  =====  ===========  ===========  ===========  ==========  ======

The clk_ln port registers meet this limit but not the 35 ps of the block
specification (section 10.5), which the latency report measures from the
mean over every clk_ln sink (section 10). Their own arrivals are timed in the
block's sign-off, so the budgets of the table above hold as they stand.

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
chains are listed in the following table (r08).

=======================  ==========================================
Figure                   Value
=======================  ==========================================
Chains                   16, scan_in[i] on the west edge to
                         scan_out[i] on the east edge
Length                   925 or 926 flops, 14,813 in all
Lockup latches           31 (DLLx1), where a chain changes clock tree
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

10 Clock trunk and latency report
=================================

10.1 Trunk
----------

The clk_ln tree starts at the root mux, an SLVT AO22x2 that stands at the
core's west edge beside the clk_ln pin. From it a trunk of five BUFx16f SLVT
buffers, 82.5 um apart, runs east along y 50 um on nets with double spacing.
Every region's sinks are cut into bands no wider than 60 um, and each band
has its own ICGx5 SLVT gate. The first band keeps the regional gate and the
others take clones, which share its enable and count as one regional gate.
Each gate or clone stands at the centroid of its band, joins the trunk
segment west of it and drives one tree of SLVT buffers. The ungated sinks,
all in region D, hang on one tap buffer, and the SRAM clock pins hang on
leaves of region B. Heads that see the clock early are delayed by a chain of
BUFx2 cells so that each region comes to its plan. The block specification
(section 10) gives the plan.

The heads of run r08 stand as in the following table (r08).

=========  ======  ======  =====  ===================
Head       x (um)  y (um)  Sinks  Trunk tap
=========  ======  ======  =====  ===================
Gate A     23.2    43.1    2,048  clk_trunk_buffer_0
Gate B     73.6    50.8    1,223  clk_trunk_buffer_0
Clone B1   123.7   48.6    792    clk_trunk_buffer_1
Clone B2   180.1   29.7    221    clk_trunk_buffer_2
Clone B3   237.6   22.3    137    clk_trunk_buffer_2
Gate C     173.1   42.8    1,697  clk_trunk_buffer_2
Clone C1   225.5   44.8    1,878  clk_trunk_buffer_2
Clone C2   282.2   42.3    2,380  clk_trunk_buffer_3
Clone C3   335.7   42.1    2,350  clk_trunk_buffer_4
Gate D     384.7   33.0    577    clk_trunk_buffer_4
clk_cfg    404.1   70.1    176    clk_trunk_buffer_4
Ungated    397.1   46.9    1,167  clk_trunk_buffer_4
=========  ======  ======  =====  ===================

10.2 Latency report
-------------------

clock_latency.rpt is the latency report of the routed block, made by
``make views`` with the project's latency script at the slow corner on the
extracted layout, with the 5% derate. The plan rises from west to east, and
each region's mean must lie within 25 ps of its plan. The region means are
listed in the following table (r08).

=======  =====  =====  ==========  ========  =======
Region   Sinks  Plan   Built mean  Latest    Within
                (ps)   (ps)        (ps)      25 ps
=======  =====  =====  ==========  ========  =======
A        2,056  280    267.4       272.5     yes
B        2,422  285    280.4       334.4     yes
C        8,347  300    316.0       361.5     yes
D        580    320    345.8       351.1     no
clk_cfg  185    305    328.1       330.1     yes
Ungated  1,174  325    350.9       359.9     no
=======  =====  =====  ==========  ========  =======

The report splits each head's mean into parts. The root mux takes 27.9 ps
and the trunk 23.0 ps to the first stage and 182.3 ps to the last. Each gate
takes 21 to 29 ps and each tree 65 to 110 ps. The east heads need no balance
delay, so the trunk sets their latency, and clone C3 holds the latest sink
(361.5 ps). The figures judged by the specification are listed in the
following table (r08).

========================================  ========  ===========  ======
Figure                                    Built     Limit        Met
========================================  ========  ===========  ======
clk_ln insertion (latest sink)            361.5 ps  350 ps       no
clk_ln skew over every sink               126.5 ps  80 ps        no
clk_cfg insertion (latest sink)           330.1 ps  420 ps       yes
Flops behind the regional gates           89.6%     85%          yes
adc port registers from the clk_ln mean   -39.1 ps  35 ps        no
cfg_sync port register                    +42.7 ps  35 ps        no
vga port registers                        -40.7 ps  35 ps        no
fec port registers                        +39.4 ps  35 ps        no
========================================  ========  ===========  ======

The clk_ln mean over every sink is 307.2 ps. The report ends with CLOCK
LATENCY FAIL. Run r07's trunk gave 446.5 ps of insertion and 111.2 ps of
skew. The new trunk took 85 ps off the insertion, while the skew grew by
15.3 ps.

11 Accuracy of the abstract
===========================

abstract_compare.rpt times eleven port paths, one or more of each
interface, at each corner twice. The first is on the full routed block with
its own SDC, and the second on the Liberty view in a one-cell top with the
same budgets, drivers, loads and derates. The following table gives the
range of the difference, abstract slack less layout slack, over those paths
(r09).

======  ================  ================
Corner  Setup (ps)        Hold (ps)
======  ================  ================
SS      -27.0 to +39.3    -17.0 to +44.8
TT      -17.7 to +28.4    -15.3 to +33.4
FF      -12.6 to +22.6    -14.2 to +26.7
======  ================  ================

A positive difference means that the abstract shows more slack than the
layout. write_timing_model sets the SDC's derates aside while it times the
block, so the arcs leave out the block's 5% derate on its own paths and
clock tree. The ADC, cfg_sync and MAC inputs and every output hold path come
out optimistic, by 7 to 45 ps, and the AXI inputs and the output setup paths
pessimistic by up to 27 ps. The largest differences are at the slow corner,
where the clock tree is longest. fec_soft[143] holds with 164.1 ps at SS on
the layout and shows 208.9 ps on the abstract, and axi_wdata[0] holds with
74.2 ps at FF on the layout (after the shift-mode hold buffers of run r09)
and shows 60.0 ps. Port paths must therefore be
signed off flat at the chip, with bwr.v and each copy's SPEF (read_spef
-path), or with the largest hold difference of the table (44.8 ps) as a
margin.

12 Open items
=============

Run r09 is signed off: its sign-off ends with SIGNOFF PASS, with setup
+2.9 ps (func, SS) and hold +2.8 ps (func and shift, FF) as the worst
slacks, no pin over Liberty's slew or load limits, and static drop of 2.17%
and 2.72%. Run r09 is run r08 with two post-route ECO stages: the floorplan,
pins, clock tree, port registers and grid are run r08's, so the figures of
the earlier sections that are marked (r08) hold for r09 unless a row names
r09. The block's own latency report still misses on the clk_ln insertion,
the skew, the port registers and regions D and ungated, which lie 26.1 and
25.9 ps over their plans (section 10.2).

The chip must allow for the following:

- clk_ln insertion. The built insertion (361.5 ps with derate, 341 ps in run
  r08's SS Liberty view, section 5) is over the 350 ps limit, so the control
  processor's divider and the chip's clk_ln balancing must match the built
  value rather than the limit.
- Small setup and hold margins. The block closes with under 3 ps at the
  slow corner for setup and the fast corner for hold, so the chip's own
  margins must not count on more.
- Port timing from the abstract. The abstract is up to 44.8 ps
  optimistic on hold (section 11), so port paths are signed off flat or with
  that margin.
- Supply drop. VSS leaves 0.28% of the 3% limit, and any chip grid between
  the bumps and the straps must fit in it (section 4.2).

The following are not delivered or not checked:

- two abutted copies have not been checked together for DRC,
- the figures that rest on the typical-only SRAM view are estimates,
- the timing abstract leaves out the block's derates (section 11), and the
  shift mode has none,
- the bump offsets other than those of the block specification (section
  9.5.1) were not analysed.
