.. ==========================================================================
.. design_review.rst : plan review findings and their fixes
.. ==========================================================================

============================
Admiralty-BWR design review
============================

1 Findings
==========

Admiralty-BWR restores baseline wander and gain for one 50G PON OLT receive
port. Its plan was reviewed before any design work by reviewers who had no
part in it and who had only the requirements and the plan. They worked
concrete cases through it step by step, covering area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards in normal operation, at limits, on
resets and on mode changes. Only faults shown with a failing case were
reported. The plan was fixed for each of them, DR-1 to DR-13, and a second
review of the fixed plan found DR-14 to DR-17. Later changes to the
architecture are reviewed in the same way.

The findings are listed in the following table. Section numbers refer to the
block specification. Bench runs are named as in the testbench, and the other
entries name the flow stage, sign-off check or own report that covers the
finding.

======  ============================================  ========  ============================================  ======================
Id      Failing case                                  Severity  Fix, or reason for none                       Covered by
======  ============================================  ========  ============================================  ======================
DR-1    Window-sum sets told apart by one parity bit  high      A 2-bit burst number and three window-sum     bench guards, ln_reset
        mix bursts. With a 150-cycle burst between              sets, each holding its burst's first and
        two others and guards of 20 cycles, set 0               last record index. A trailing record is
        takes the records of burst n+2 while it                 subtracted only inside that range. A burst
        still restores burst n. After gating or a               that starts under 160 cycles after the
        reset, stale records of the matching parity             previous one is flagged short (sections 3.3,
        are subtracted and never added.                         5.2 and 5.4).
DR-2    The pointers of each asynchronous FIFO are    high      Either reset clears both pointers of each     bench ln_reset,
        reset by different resets. rst_ln_n alone,              FIFO through a synchronizer into the other    mac_reset, both_resets
        with the write pointer at 6 and the read                clock. mac_desc_ready and mac_status_valid
        pointer at 5, replays descriptors already               stay 0 until both sides are out of reset.
        used. rst_mac_n alone releases stale status             Queued descriptors are discarded and
        words.                                                  reported (section 7.4).
DR-3    A gated region gets no clock edge during      high      Each regional gate is held open while its     own four-state
        reset, so its synchronous resets never act              region's reset stage is asserted. No SRAM     simulation, bench
        and fec_valid stays unknown or high. A                  content written before a reset is used after  ln_reset
        mid-burst rst_ln_n also leaves about 253                it, because fill counts and record indices
        valid entries in the delay line, which come             mark what is valid (sections 5.6, 7.3 and
        out ahead of the next burst.                            7.4).
DR-4    The clk_cfg phase follows an asynchronous     high      clk_cfg comes from a clock gate that a        bench ln_reset, axi,
        reset release, so the eight ports can                   free-running phase flop enables every second  sign-off timing of
        restart one clk_ln cycle apart. The AXI                 cycle. The clk_ln-timed input cfg_sync sets   axi_* against clk_cfg
        inputs then miss by 35.5 ps before any                  the phase in every copy and in the
        delay, and the boundary has no defined clock            processor's divider, and no reset moves it
        or phase.                                               (sections 3.1 and 7.2).
DR-5    Descriptors are bound to bursts by order      high      Each descriptor carries an arrival window,    bench nodesc
        alone. If one ONU does not transmit, every              and the timer retires an unused descriptor
        later burst takes the previous descriptor's             with a "no burst" status. An ungated valid
        rate, VGA code and tag. Samples that arrive             detector counts samples without a descriptor
        with no descriptor vanish without a flag.               in NODESC_COUNT and sets the nodesc flag
                                                                (section 3.3).
DR-6    Region B opens only when the timer has seen   high      Regions A and B open together when the head   bench workload, guards
        adc_valid, two cycles after the first sample            descriptor is armed, and C and D open before
        passed its first register, so the first                 the burst's first sample reaches them
        cycle and the start-of-burst marker are                 (sections 3.3 and 7.3).
        lost.
DR-7    Enable retiming flops at each gate's input    high      No retiming flops. Each enable is a timed     sign-off timing
        clock are clocked at 120 to 218 ps against              path from a burst timer flop that is          (gating checks) at
        sinks at about 300 ps, over the 80 ps skew              balanced to the sink latency, and it closes   every corner, own skew
        limit. They also add a cycle, so the first              setup and hold against the gate's early       report
        sample is lost.                                         clock (section 10.6).
DR-8    With a histogram window longer than about     medium    The timer loads the initial coefficients      bench windows
        255 cycles, the gain trim arrives after the             three cycles early. The trim is held per
        burst's first sample reaches the equalizer.             burst number and enters the main tap at the
        A coefficient load keyed to the first sample            sample that carries the gain-trim marker
        reaches the products two to three cycles                (sections 4.4 and 6.2).
        late.
DR-9    A divider flop cannot meet both limits. At    medium    clk_cfg comes from a clock gate on the        own latency report
        the trunk's end it is 60 to 155 ps early                balanced tree, as for DR-4, and is planned    (clk_cfg insertion),
        against the clk_ln sinks, and balanced it               at 305 ps (sections 7.2 and 10.4).            own skew report
        puts clk_cfg at 507 to 556 ps against the
        420 ps cap.
DR-10   The stage budget took 50 ps of                medium    Stages of at most 650 ps of gates and wire    first synthesis and
        clock-to-output. SDFHx1 gives 97 to 125 ps              at the slow corner (section 11.1).            placement timing,
        at the slow corner, so a 750 ps stage misses                                                          sign-off timing
        setup by 13 to 70 ps.                                                                                 (setup)
DR-11   An average of 0.14 um2 an instance            medium    The outline is derived again with the scan    first synthesis and
        contradicts the plan's own 11,830 flops, and            flop area, about 332 x 66.5 um, and region C  placement density
        region C would sit at 81 to 84% local                   gets most of the strip's length, at about
        density.                                                61% (sections 9.1 and 9.3).
DR-12   Bumps on a 40 um pitch over copies stacked    medium    Sign-off's power sources are that worst       sign-off ir
        at the strip's height leave some copies                 case, one row along the strip with a VDD
        under a single bump row, with twice the                 bump every 80 um (section 9.5).
        current a bump.
DR-13   The 25G slicer pairs the fixed lanes 2j and   high      The gain unit measures the pair phase in the  bench rate25
        2j+1. A burst whose first bit lands on lane             preamble from sign changes at even and odd
        1 adds the second sample of one bit to the              lane boundaries. The phase travels with the
        first sample of the next, and with scrambled            burst, and the slicer pairs in that phase
        data about 25% of the decisions are then                with one cycle of look-ahead (sections 4.5
        wrong.                                                  and 6.3).
DR-14   Descriptors are bound by order and by an      high      Each descriptor carries an expected start     bench nodesc
        arrival window that runs from the moment a              time S on the line time, which the block and
        descriptor reaches the head. One silent ONU             the MAC share through cfg_sync. A burst is
        holds the head for its whole window, the                accepted only within W cycles of S, and a
        next ONU's burst is matched to that                     head whose window has passed is retired as
        descriptor, and every later descriptor is               "no burst" (sections 3.1 to 3.3).
        then one burst out.
DR-15   An rst_ln_n between the two words of a        high      Bit 31 marks the first word. After any reset  bench framing
        descriptor leaves the second word to be                 the assembler discards words until a first
        paired with the first word of the next                  word arrives, and orphan words are dropped
        descriptor, and every later descriptor is               and counted in DESC_DROP (section 3.2).
        misframed.
DR-16   The wander window mixes records taken before  medium    The burst's window-sum set restarts at the    bench gainstep
        and after the VGA change, so the samples                record that carries the gain-trim marker,
        within 256 cycles either side of the change             which is set at kv + afe_delay (section 5.2
        are restored with levels measured at two                step 3 and section 4.4).
        different gains.
DR-17   Arming the next burst copies the              medium    The configuration is copied per burst         bench axi
        configuration registers while the previous              number, and every unit uses the copy of the
        burst's tail is still in the pipeline, so               burst number that travels with the sample
        that tail is equalized and sliced with the              (section 3.5).
        next burst's coefficients and thresholds.
======  ============================================  ========  ============================================  ======================

2 Suspicions
============

The reviewers also raised the following suspicions without a failing case.
Each was answered in the plan or in the specification, as listed in the
following table.

===========================================================  ====================================================
Suspicion                                                    Answer
===========================================================  ====================================================
One multiplier cannot divide both levels in one cycle        Each level has its own reciprocal table and multiplier.
32 bits are too few for a 125 us length, a tag and a window  A descriptor is two 32-bit words (interface
                                                             specification, section 2).
A preamble with no settled samples divides by zero           A level whose count is 0 keeps its last value
                                                             (section 5.3).
The root mux can lock up and the test muxes can glitch       The mux selects are static and change only with both
                                                             clocks stopped, in the mode-entry sequence (section
                                                             7.5).
rst_ln_n alone drops an AXI response in flight               The AXI port follows the protocol's reset rule, and
                                                             a transfer in flight is lost on both sides (section
                                                             7.4).
An AXI write to the window length during a window            Configuration is copied when a burst is armed
                                                             (section 3.5).
SRAM hold at the fast corner needs many buffers              Delay cells are budgeted in the macro channels
                                                             (section 11.3) and counted at the first placement.
16 chains of 900 flops may be short of 13,000 flops          Chains hold up to 1,000 flops.
===========================================================  ====================================================
