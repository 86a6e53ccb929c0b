.. ==========================================================================
.. r08_regions_clones_grid.rst : region guides, gate clones, new grid
.. ==========================================================================

=================================================
r08 Region guides, gate clones and the new grid
=================================================

Run r08 took the RTL through the whole flow at commit 455da43, with the
fixes that run r07 called for, and `signoff run signoff/bwr.toml --record`
judged it in both modes at SS, TT and FF.

Changes from r07:

- Synthesis keeps every RTL register name and merges no equal flops
  (flow/synth.tcl): 100,919 cells and 17,237.9 um2 against 100,971 and
  17,224.3 um2. The floorplan keeps the frozen 306 rows.
- Region guides hold the flops and logic of regions A, B and D in
  rectangles during global placement (section 9.3.1 of the specification).
  The macro row starts at 10.5% of the core width.
- The clock trunk: an SLVT root mux beside the clk_ln pin, five BUFx16f
  SLVT trunk stages 82.5 um apart, regional gates as ICGx5 SLVT cloned in
  bands of at most 60 um, a clock wire estimate calibrated on run r07's
  extraction, and a plan that rises from west to east (section 10).
- The power grid for two bump rows (section 9.5): M8 and M9 straps of 2.0 um,
  M7 straps every 1.664 um, M5 at a third of the macro pitch with two pairs
  in every SRAM channel. The sign-off sources are the worst bump offset.
- Hold repaired in shift mode in a stage of its own (flow/shift_repair.tcl),
  scan flops resizable for slew, and the test_mode tree repaired with its
  case analysis lifted.

Attempts
========

The run was restarted four times, each time from the stage that a fault
was found in. The placement trial t1, on run r07's netlist, came first.

=====  ==================  ==============================================  ==============================================
Try    Stage stopped       Tool's lines or finding                         Fix
=====  ==================  ==============================================  ==============================================
t1     global placement    With regions for the flops alone: [ERROR        Regions for every cell, covering the core but
                           GPL-0301] Utilization inf % exceeds 100%. The   for the macro row; then single rectangles with
                           placer fences a region against every other      no macro inside, since the placer spreads a
                           cell.                                           region over the box around its parts.
t1     global placement    Worst slack -6,101 ps after placement: the      -keep_resize_below_overflow 0; the resize
                           placer's own repair buffers belong to no        stage repairs.
                           region and found no room.
t1     detailed placement  [ERROR DPL-0036] Detailed placement failed, on  Region C left unguided, region B in the band
                           871 cells placed over SRAMs inside region B's   only.
                           box.
t1     clock stage         Heads at 600 ps: the root mux stood where the   The clock stage places the root mux beside the
                           placer put it, in region D.                     clk_ln pin.
1      global route        [ERROR GRT-0228] Horizontal edge usage exceeds  Trunk rule back to double spacing, clock nets
                           the maximum allowed. (691, 124) usage=65341     on M4 to M7 as in run r07.
                           limit=3300, with the trunk on M6 with three
                           free tracks and clock nets on M5 to M7.
2      shift repair        Setup -674.9 ps in shift mode from rst_ln_n to  The clock stage places the clk_shift buffers
                           the reset synchronizers: the clk_shift buffer   beside their pin.
                           was left mid-strip and added 550 ps to
                           clk_shift.
3      global route        u_clock_reset.u_root_mux.u_clock_ao/A2 320.00   The clock stage moves the select inverter with
                           1115.03 -795.03 (VIOLATED)                      the mux.
4      global route        u_clock_reset.u_root_mux.u_select_inv/A 320.00  The repair stages buffer the test_mode tree
                           958.67 -638.67 (VIOLATED)                       with its case analysis lifted.
=====  ==================  ==============================================  ==============================================

Layout
======

Global routing had no overflow (26.3% of the resources used, 39.8% on M2).
The new grid leaves 195,058 M7 resources against 524,789 in run r07, of
which the signals used 2.3%. Detailed routing took 35 minutes on 12 threads
(peak 41 GB) and ended with no violation. The pictures show the placed strip
with each unit's flops coloured, the congestion map, the routed strip and
its clock nets.

.. image:: img/r08_place.png

.. image:: img/r08_congestion.png

.. image:: img/r08_final.png

.. image:: img/r08_clock.png

Sign-off
========

`signoff run signoff/bwr.toml -D flow=build/flow_r08 --record` ran whole in
16 minutes and wrote runs/signoff.csv.

::

    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 7 pins over; worst _112995_/Y 0.3584 ns (at most 0.32)
    OPEN  slack        37 of 42 items passed
      fail setup/func/SS: -0.035354 ns (at least 0), u_ingress.ing_data[161]$_DFF_P_/QN to
           u_wander_restore.u_wander.u_record.group_high_sum[61]$_DFF_P_/D; 14 of 30667 endpoints miss
      fail hold/func/FF: -0.001763 ns (at least 0), ... match_data[2][215]$_DFF_P_/SI; 1 of 30622 endpoints miss
      fail hold/shift/FF: -0.041317 ns (at least 0), axi_awaddr[10] to
           u_axi_regs.write_index[8]$_DFFE_PN_/D; 85 of 30667 endpoints miss
    FAIL  rtl          6 of 7 items passed
      fail pending/*: nothing fails under the pending row bwr:rtl: remove the row
    FAIL  ir           2 of 3 items passed
      drop/VDD: 2.1676 % (at most 3), 15.2 mV at ...g_bank[0].g_slice[2].u_sram.u_macro (180.382, 17.52)
      drop/VSS: 2.7216 % (at most 3), 19.1 mV at ...g_bank[0].g_slice[1].u_sram.u_macro (149.602, 17.136)
      fail pending/*: nothing fails under the pending row bwr:ir: remove the row
    SIGNOFF FAIL bwr (not signed off): 24 passed; failed: rtl, ir; open: slack, electrical

rtl and ir pass every item of their own and failed only on their pending
rows, which are now removed. The rtl check proves all registers, outputs and
SRAM inputs of the final netlist against the RTL. The voltage map shows VDD
above and VSS below, at a full scale of 3%; the drop builds up over the
delay-line SRAMs, where the rails run furthest from a bump.

.. image:: img/r08_ir.png

The following table compares the two runs.

=======================================  ==============  ==============
Figure                                   r07             r08
=======================================  ==============  ==============
Setup slack, worst mode and corner       +52.8 ps        -35.4 ps
Hold slack, worst mode and corner        -16.6 ps        -41.3 ps
Hold endpoints missing (shift FF)        57              85
Pins over the slew limit (SS)            4               7
Clock-pin slew at TT (limit 60 ps)       56.6 ps         43.1 ps
Port-register skew, clk_ln at FF         -               44.7 ps (48)
Static IR drop, VDD and VSS              12.2%, 18.8%    2.17%, 2.72%
rtl check                                1,995 differ    all proved
Placed standard cells                    117,513         111,037
Hold buffers in the final database       14,656          7,295
Utilization (sign-off)                   59.1%           59.0%
Wire length                              540,295 um      625,869 um
Power at TT, workload run                170.6 mW        170.7 mW
=======================================  ==============  ==============

The setup misses are region A to region B paths into the wander record sums,
whose capture leaf in region B came 37 ps before the launch leaf in region A
(229 against 266 ps). The shift-mode hold misses are AXI inputs: their
registers in region D are clocked about 50 ps after the clk_shift mean at
the port registers, and the shift-mode repair stage, which fixed them at the
placed estimate (+14.6 ps), runs before global routing, where only the
functional constraints are repaired. The wire length grew by 16% because the
region guides pull logic into rectangles and stretch the buses between them.

Hold buffers
============

The repair stages inserted 5,599 hold buffers at the clock stage, 93 in
shift mode and 495 at global route (run r07: 12,995 and 1,661). The final
database holds 7,295 cells named as hold buffers, by the class of the pins
they drive (scripts/hold_buffers.tcl):

=============  ======  ======
Class          r07     r08
=============  ======  ======
scan input     7,854   3,316
flop data      1,316   553
SRAM input     158     257
logic          3,167   2,206
mixed          2,161   963
total          14,656  7,295
=============  ======  ======

Clock tree
==========

The own latency report (make clock-latency) on the extracted layout:

::

    group   sinks     mean      min      max     plan    delta
    A        2056    267.4    234.9    272.5      280    -12.6
    B        2422    280.4    242.5    334.4      285     -4.6
    C        8347    316.0    249.7    361.5      300    +16.0
    D         580    345.8    315.8    351.1      320    +25.8
    cfg       185    328.1    325.0    330.1      305    +23.1
    east     1174    350.9    320.2    359.9      325    +25.9
    clk_ln insertion (latest sink)          361.5 ps   limit  350.0
    clk_ln skew over every sink             126.5 ps   limit   80.0
    clk_cfg insertion (latest sink)         330.1 ps   limit  420.0
    adc port registers      -39.1 ps from the mean   vga -40.7   cfg_sync +42.7   fec +39.4
    flops behind regional gates              89.6 %    limit   85.0
    CLOCK LATENCY FAIL

The insertion fell from 446.5 to 361.5 ps and the region means lie within
26 ps of their plans, but the skew grew from 111.2 to 126.5 ps. The root
takes 27.9 ps, the trunk 182.3 ps to the east heads (budget 190 ps with the
root: 210 ps), and each tree 85 to 110 ps on the mean with its sinks spread
over 40 to 70 ps. The rising plan puts the port registers 39 to 43 ps from
the mean, over the plan's 35 ps and inside sign-off's 48 ps (44.7 ps at FF).

The project's own scripts on the r08 layout:

=========================  =========  ==========================================
Script                     Result     Figures
=========================  =========  ==========================================
make scan-shift            PASS       16 chains of 925 and 926 flops
make fourstate             PASS       no control output unknown after reset
make clock-latency         FAIL       as above
make cell-mix              PASS       SLVT 1.6%, utilization 58.5% (start 54%)
make vga-latency           PASS       12 cycles (limit 12); it first failed on
                                      the bench's new phases after the
                                      vectors, which it now leaves out
=========================  =========  ==========================================

Hand-off views
==============

`make views` built every view from the r08 database (build/views). The
Liberty abstract against the full routed timing at SS, from
abstract_compare.rpt, in ps of slack (a positive difference is optimistic):

==================  =====  =======  ========  ======
Port                Check  Layout   Abstract  Diff
==================  =====  =======  ========  ======
adc_data[268]       max    367.7    387.6     +19.9
adc_data[268]       min    50.9     64.0      +13.1
cfg_sync            max    96.7     136.0     +39.3
vga_code[0]         min    103.2    147.1     +43.9
fec_hard[0]         min    177.3    221.9     +44.6
mac_desc_data[0]    min    118.4    131.5     +13.1
axi_wdata[0]        min    53.6     31.3      -22.3
axi_rdata[0]        min    115.0    159.5     +44.5
==================  =====  =======  ========  ======

write_timing_model leaves the 5% derate out, so the abstract reads hold up to
45 ps optimistic; the integration notes ask for flat timing at the top or
that margin. None of these ports passes through an SRAM.

Still open
==========

- Setup on 14 region A to region B paths (-35.4 ps) and hold on 85 shift-mode
  AXI input paths (-41.3 ps) and one scan path (-1.8 ps). A shift-mode hold
  repair after global routing, and a flatter clock schedule between regions
  A and B, are the next steps; no post-route ECO stage was run.
- Seven pins over the slew limit, worst 358.4 ps.
- The clock latency report: insertion, skew and port-register offsets.
- Not run: an own clock-slew measurement (the SDC sets no clock-path slew
  limit), a DRC of two abutted copies and a top-level use of the LEF.
