.. ==========================================================================
.. integration.rst : notes for placing the block in the OLT chip
.. ==========================================================================

===============================
Admiralty-BWR integration notes
===============================

1 The block
===========

Admiralty-BWR restores baseline wander and gain for one 50G PON OLT receive
port. It is one flat hardened block, ``bwr``, in ASAP7, with a core of about
332 x 66.5 um that holds about 50,000 cells and 14 fakeregfile_128x64 macros
in one row along its south edge. The OLT chip places eight copies, stacked
north to south at the strip's height, between the neighbouring port slices
above and below. Samples enter on the west edge from the AFE, and decisions
leave on the east edge toward the FEC decoder. The MAC and AXI4-Lite ports are
also on the east edge.

The outline figures are estimates until the first synthesis, and the outline
is frozen at RTL freeze. The block specification (sections 9 to 11) gives the
floorplan, the clock trunk plan and the budgets, and the interface
specification gives the ports, registers and transfer formats.

2 Hand-off views
================

The views handed to the top owner are listed in the following table.

=================  =====================================================  =====================
View               Content                                                Corners or modes
=================  =====================================================  =====================
GDS                layout of the routed block                             -
LEF                abstract with signal pins on M4 and M6 and power pins  -
                   on M9
Liberty            timing model of the ports                              slow, fast, typical
Netlist            Verilog of the final layout, with scan and clock tree  -
SPEF               parasitics of the routed block                         one file, all corners
SDC                constraints in ps and fF                               func, shift
Trunk plan         planned latency per region                             slow corner
Latency report     built latency per region against the plan, skew and    slow and fast
                   insertion of clk_ln and clk_cfg
=================  =====================================================  =====================

Each Liberty view is written in a session with that corner alone, from the
functional SDC without driving cells, so that the clock port's driver is not
counted in every arc. Every port is registered next to its pin, so no arc
passes through a macro. The kit has one set of extraction rules, so one SPEF
serves every corner. The kit has no layout for fakeregfile_128x64, so the GDS
holds the macros as empty cells, and the chip's GDS merge must allow them.
The trunk plan is section 10 of the block specification.

3 Pins and abutment
===================

Pins stand on the west and east edges only, on M4 and M6. The groups are
listed in the following table, and section 9.4 of the block specification
gives the layer of each.

=====  ==========================================================================
Edge   Ports
=====  ==========================================================================
West   adc_data, adc_valid, vga_code, vga_update, clk_ln, rst_ln_n, clk_shift,
       test_mode, scan_en, scan_in
East   fec_*, mac_*, axi_*, cfg_sync, clk_mac, rst_mac_n, scan_out
=====  ==========================================================================

Each bus runs along its edge in bit order, with bit 0 at the south end. Inputs
are timed with a BUFx4_ASAP7_75t_R driver and outputs with a 10 fF load. A
longer wire on the chip needs a repeater near the pin.

Abutment assumes the following:

- no pin on the north or south edge, so copies abut there with nothing
  between them,
- copies at the strip's height, in the same orientation or mirrored about the
  x axis, so that their M9 straps line up,
- no chip signal routed across a copy, since the block uses M1 to M7 for its
  own signals and M8 and M9 for power.

4 Power
=======

The block's power pins are its VDD and VSS straps on M9. Power is planned to
enter from the chip's bumps on a 40 um pitch with VDD and VSS alternating.
Because the copies stack at 66.5 um, a copy can lie under a single row of
bumps, and the block is signed off for that worst case. The sources are one
row along the north edge, with VDD bumps at x 40, 120, 200 and 280 um and VSS
bumps at x 0, 80, 160, 240 and 320 um, each a point on the nearest M9 strap of
its net.

The static drop limit of 3% per rail is measured from those bumps and belongs
to the block. The bumps must land on the block's M9 straps at least that
densely. If the chip puts any grid between a bump and the straps, its drop
adds to the block's, and the two must share the 3%. Each macro is counted at
1.8 mW.

5 Clocks
========

The clocks at the block's boundary are listed in the following table.

=========  =====  ===========  =================  =========
Clock      Pin    Frequency    Planned latency    Insertion
                                                  limit
=========  =====  ===========  =================  =========
clk_ln     west   1036.8 MHz   310 ps             350 ps
clk_cfg    -      518.4 MHz    310 ps             420 ps
clk_mac    east   311.04 MHz   -                  -
clk_shift  west   100 MHz      same tree as       -
                               clk_ln
=========  =====  ===========  =================  =========

clk_cfg is made inside the block from clk_ln by a clock gate at the east end,
so it has no pin, and the AXI4-Lite ports are timed against it. The insertion
limits are the same in every port slice, so the interfaces that the copies
share with the chip hold their budgets when the chip delivers clk_ln to every
copy's pin and to the control processor's divider with matched arrival.

Port budgets count from the mean clock arrival at the block's port
registers, planned at 310 ps after the edge at the clk_ln pin. The Liberty
views carry these arcs, so the chip's timing needs no hand adjustment. clk_mac
is asynchronous and crosses into the block only through the MAC port's FIFOs
and the reset synchronizers.

6 cfg_sync
==========

The rising edge of cfg_sync sets the clk_cfg phase and the line time T = 0
(sections 3.1 and 7.2 of the block specification). The MAC computes the
descriptors' start times on the same line time, and the control processor's
divider must make the same clk_cfg phase. The chip therefore follows these
rules:

- one register on clk_ln drives cfg_sync to all eight ports and to the
  processor's divider,
- each copy's cfg_sync pin meets its 385 ps input budget, so that every copy
  sees the rise on the same clk_ln edge,
- cfg_sync rises once after clk_ln starts and before the first AXI transfer
  and the first descriptor,
- cfg_sync rises again after every return from shift mode, because scan
  leaves the phase flop and the line time at arbitrary values.

A reset changes neither the phase nor the line time, so cfg_sync need not rise
after a reset. A later rise restarts the line time in every copy at once, and
descriptors queued before it keep start times on the old base.

7 Resets
========

rst_ln_n resets the clk_ln and clk_cfg logic and rst_mac_n the clk_mac logic.
Both are active low, asserted asynchronously and released through
synchronizers inside the block, so the chip may assert and release them at any
time and in either order. Both clocks must run during either reset. The
minimum lengths are derived in section 7.4.1 of the block specification and
listed in the following table.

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
both FIFOs, as section 7.4 of the block specification describes, and the
first status word after an rst_ln_n carries the reset flag.

8 Mode entry
============

The block has a functional mode and a scan shift mode. In shift mode
test_mode and scan_en are 1, the clk_ln root selects clk_shift, the clk_mac
mux takes the clk_ln tree's east end and every clock gate is held open. The
16 chains run from scan_in on the west edge to scan_out on the east edge, and
their ports have 3.0 ns budgets both ways at 100 MHz. The mux selects are
static, so the sequence below keeps the clocks stopped while test_mode
changes.

1. Stop clk_ln and clk_mac.
2. Set test_mode to 1.
3. Start clk_shift and shift with scan_en at 1.

The exit is the same in reverse order. Stop clk_shift, set test_mode to 0 and
start clk_ln and clk_mac. Then apply rst_ln_n and rst_mac_n as in section 7
and raise cfg_sync.

9 Not yet delivered
===================

None of the views in section 2 exists yet. They are produced by later flow
stages (synthesis, floorplan, placement, clock tree, routing, extraction and
view export), and the latency report comes from the routed layout. Until then
the outline, the pin positions and the planned latencies are the plan's
figures, and figures that rest on the typical-only SRAM view are estimates.
Two abutted copies have not been checked together for DRC, and no power
figure for the block has been measured.
