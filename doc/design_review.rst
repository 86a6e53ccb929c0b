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
DR-1    Window-sum sets told apart by one parity bit  high      A 6-bit burst number (revised by RV-34) and   bench guards, ln_reset
        mix bursts. With a 150-cycle burst between              three window-sum sets, each holding its
        two others and guards of 20 cycles, set 0               burst's first and last record index. A
        takes the records of burst n+2 while it                 trailing record is subtracted only inside
        still restores burst n. After gating or a               that range. A burst that starts under 160
        reset, stale records of the matching parity             cycles after the previous one is flagged
        are subtracted and never added.                         short (sections 3.3, 5.2 and 5.4).
DR-2    The pointers of each asynchronous FIFO are    high      Either reset pin resets both sides of each    bench ln_reset,
        reset by different resets. rst_ln_n alone,              FIFO at once, each in its own clock. Each     mac_reset, both_resets
        with the write pointer at 6 and the read                side's reset flag crosses to the other side
        pointer at 5, replays descriptors already               and holds mac_desc_ready, the pop, the push
        used. rst_mac_n alone releases stale status             and mac_status_valid at 0 until both sides
        words.                                                  are out of reset. Queued descriptors are
                                                                discarded and reported (section 7.4).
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
DR-8    With a histogram window longer than about     medium    The initial coefficients reach the LMS three  bench windows
        255 cycles, the gain trim arrives after the             cycles early. The trim travels with the
        burst's first sample reaches the equalizer.             sample that carries the gain-trim marker and
        A coefficient load keyed to the first sample            enters the main tap there (sections 3.4, 4.4
        reaches the products two to three cycles                and 6.2, revised by RV-34).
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
DR-17   Arming the next burst copies the              medium    The configuration is copied per burst and     bench axi,
        configuration registers while the previous              travels with the burst's first cycles         numbers_config
        burst's tail is still in the pipeline, so               through the delay line, so every unit uses
        that tail is equalized and sliced with the              its burst's own copy (section 3.5, revised
        next burst's coefficients and thresholds.               by RV-34).
======  ============================================  ========  ============================================  ======================

1.1 Clock trunk revision
------------------------

The clock trunk, the region guides and the planned size were revised after
run r07 (sections 9.1.1, 9.3.1 and 10). The revision was reviewed in the same
way by one reviewer who had only the requirements and the revised plan.
RV-1 to RV-5 are the faults of run r07 that led to the revision, and RV-6 to
RV-16 the findings of that review. They are listed in the following table.

======  ============================================  ========  ============================================  ======================
Id      Failing case                                  Severity  Fix, or reason for none                       Covered by
======  ============================================  ========  ============================================  ======================
RV-1    The east end sets the insertion. In run r07   high      Region guides (section 9.3.1), gate clones    run r08, own latency
        region D reached 44 + 172 + 31 + 91 = 338 ps            in 60 um bands, an SLVT root mux beside the   report
        at its mean with no balance delay, and the              pin and a trunk on M6 with free tracks
        latest sink came 47.5 ps after the highest              beside it, budgeted at 190 ps to the east
        group mean.                                             heads and 100 ps below them (section 10.2).
                                                                Trial t1 estimates 197.5 ps and about 150
                                                                ps, so the budget is not met.
RV-2    The clock stage estimated about 30 ps for     medium    The estimate takes extraction's values for    run r08, own latency
        each 80 um trunk segment against 40 to 45 ps            long M6 wires and for a trunk segment with    report against the
        extracted, so the balance delays were sized             free tracks (section 10.3). On the r07        clock stage log
        short.                                                  layout, M5's values read each segment 4 to
                                                                10 ps later than its extraction.
RV-3    Two bump rows on the r07 grid still give      high      The power grid is redesigned at the cause     run r08, sign-off ir
        about 4% of static drop at best, against 3%.            found in the voltage maps, and the sources
                                                                follow the two-row bump plan at the frozen
                                                                height (section 9.5).
RV-4    Region A at 276 ps and the rest at 335 ps     medium    The plan rises from 280 ps (region A) to 325  run r08, own latency
        meets the skew limit but puts the ADC                   ps, around a mean of about 300 ps, and the    report, sign-off
        registers 61 ps from the mean over all                  own report judges each interface's registers  clocks
        sinks, over sign-off's 48 ps.                           against the mean (section 10.4).
RV-5    The schedule offsets each east group from     medium    Section 10.4 gives the offsets, and hold is   run r09, sign-off
        the clk_shift mean in shift mode, which the             repaired with the shift constraints at both   slack in shift mode
        shift-mode port budgets and the scan paths              corners, in flow/shift_repair.tcl and again
        see as hold loss.                                       on the extracted routing in
                                                                flow/eco_shift.tcl, which also times the
                                                                registers behind the gates (run r09).
RV-6    The plan itself misses two limits: trial t1   high      Not fixed in run r08. One flat target of      run r08, own latency
        gives a latest sink at 355 ps (limit 350)               about 305 ps, tap buffers that take the       report
        and 125 ps from the earliest to the latest              clone pins off the trunk and tree skew
        sink (limit 80). The region plans alone span            targets of 30 ps are the next steps. The
        45 ps.                                                  miss stays on the pending list.
RV-7    If the cfg_sync and adc_valid registers were  high      None needed: the cfg_sync register, the       bench nodesc and axi,
        behind gate A, a cfg_sync rise or samples               clk_cfg phase flop and the valid detector     run r08 own latency
        with no descriptor would be missed while the            are ungated (sections 7.3 and 10.4). The      report (gated share)
        gate is closed.                                         text of section 10.4 was corrected.
RV-8    The port-register offset is judged on region  medium    The own report takes the mean of each         run r08, sign-off
        means, so one register deep in a tree can               interface's registers, and sign-off's clocks  clocks
        sit 60 ps from the mean.                                check judges every port register against 48
                                                                ps.
RV-9    Section 10.4 said a later capture clock adds  medium    Text corrected. The shift-mode stages repair  run r09, sign-off
        hold margin in shift mode; it costs margin,             hold on every shift-mode path, scan paths     slack in shift mode
        and the 16 scan chains cross from region A              included, at both corners. Run r08's stage
        to region D.                                            left the gated registers untimed (run r09
                                                                record, try t1).
RV-10   The stage budget of section 11.1 has no term  medium    No RTL change: the placed strip repairs the   run r08, sign-off
        for the scheduled offset, so an east-to-west            few such paths, and sign-off times every one  slack
        path at the 650 ps RTL limit keeps 46.7 ps              (trial t1: -7.6 ps before the clock stage's
        for placement and routing instead of 90.                repair).
RV-11   If the delay-line staging flops took region   medium    The delay line's flops are left unguided and  run r08, placement
        B's rectangle by their clock, they would                seed region C's free cells (section 9.3.1),   picture
        stand up to 110 um from the eastern SRAMs.              so they stay in the channels, and region B's
                                                                clones cover the row.
RV-12   Section 6.1 gave three taps as the default    medium    Section 6.1 now gives FFE_TAPS = 2 as the     design.json, every run
        while the outline is frozen at two.                     RTL's and the built value.
RV-13   Some tables did not add up: the split rows    low       Corrected, with the rounding stated.          -
        of section 10.4 and the scaled unit counts
        of section 9.1.1.
RV-14   The root mux cannot stand 1 um east of the    low       The text says that it stands at the core's    run r08, clock stage
        pin, since the core starts 2.7 um in.                   west edge beside the pin, where the clock     log
                                                                stage places it.
RV-15   Sections 9.2, 9.4 and 9.5 still used the      low       Restated at the frozen outline.               -
        first outline of 332 x 66.5 um.
RV-16   Section 11.3 put the SRAM clock pins at 310   low       Aligned: the pins hang on region B's tree     run r08, sign-off
        ps, against region B's plan of 285 ps and               with the leaf's 20 ps of skew that section    slack
        the BUFx16f leaf ahead of them.                         11.3 budgets.
======  ============================================  ========  ============================================  ======================

1.2 Balanced distribution revision
----------------------------------

Runs r06 to r11 built a serial trunk, which RV-6 showed cannot meet both
the insertion and the skew limit. The clock is now distributed by a
balanced binary tree (section 10). Its first plan was reviewed before it
was built, which gave RV-17 to RV-19, and the rewritten section 10 was
reviewed again by one reviewer who had only the requirements and that
section, which gave RV-20 to RV-29. They are listed in the following table.

======  ============================================  ========  ============================================  ======================
Id      Failing case                                  Severity  Fix, or reason for none                       Covered by
======  ============================================  ========  ============================================  ======================
RV-17   The first budget of the balanced plan did     high      Route stated as 387 um. The heads are the     trial t6, run r12
        not add up. The route to tap 0 runs 205 um              distribution's last stage, with no buffer     clock stage and own
        east and 103 + 52 + 26 um back, 387 um, and             between, and the route to them is budgeted    latency report
        at the serial trunk's rate of 182 ps for 346            at 170 ps (30 + 170 + 25 + 100 = 325 ps).
        um that gives about 203 ps, so the insertion            The distribution is built and estimated
        came to 358 ps.                                         alone before any tree (section 10.3): 163 to
                                                                172 ps after the root mux in trial t6, and
                                                                155 to 170 ps in t14.
RV-18   A 30 ps tree spread beats every tree          medium    A head drives at most 1,200 sinks, split      trials t6b and t14,
        measured here (40 to 70 ps at 1,000 to 3,000            south to north. Spread budget 35 ps, skew     run r12 own latency
        sinks), and bands 5 and 6 hold about 2,500              budget 35 + 10 + 10 ps. Shown first on band   report
        region C sinks each.                                    5 (trial t6b: 3.8 to 29.2 ps), then on every
                                                                band after sinks left on upper tree nets
                                                                were moved to leaves (t14: 3 to 22 ps).
RV-19   Sinks driven from a tap would see the edge    high      SRAM clock pins hang on leaves of their       run r12 own latency
        about 100 ps early: an SRAM clock pin on the            band's region B head. Ungated sinks get a     report, sign-off
        tap would bypass region B's gate and cost               head of their own (a BUFx12f matching a       clocks and hold
        the SRAM read paths hold, and a port                    gate's delay) and a tree. Every sink has one
        register there would fail sign-off's 48 ps.             planned latency (section 10.5).
RV-20   The plan of 315 ps for the mean leaves 10 ps  high      Not fixed: the structure gives a mean of      run r12 own latency
        to the latest-sink budget of 325 ps, while a            about 315 ps without balance cells (section   report
        tree may spread 35 ps. Trial t14's latest               10.3), and the balance only delays early
        sink came at 332.6 ps.                                  heads. The miss is stated, and the routed
                                                                limit of 350 ps is judged by the own report.
RV-21   Skew was given as the raw spread of late      high      Skew is defined as the latest less the        run r12 own latency
        arrivals; the derate's share was not shown.             earliest late arrival, both with the 5%       report, sign-off
                                                                derate, as the own report measures it. Sign-  clocks
                                                                off's clocks check judges the port registers
                                                                with common-path credit.
RV-22   The taps are not loaded alike: tap 1 drives   high      Not fixed in run r12: the distribution alone  run r12 clock stage
        one head, tap 7 four heads and the clk_mac              spread the taps over 8.7 ps, within the 10    log (FLW-80)
        mux.                                                    ps of tap mismatch, and the balance cells
                                                                take the rest.
RV-23   The routed drift of 7 to 10 ps at 320 um was  medium    The routed own report gives each tap's        run r12 own latency
        extrapolated to 387 um, and the distribution            arrival against the clock stage's estimate,   report against its
        may route on M4 or M5.                                  so the drift is measured, not assumed.        clock stage log
RV-24   A group mean can hide single sinks far from   medium    The own report gives the minimum and maximum  run r12 own latency
        the plan, and the SRAM pins' figures rest on            of each group and head. SRAM figures are      report
        a typical-only view.                                    marked as estimates from the typical view.
RV-25   The fast corner was not covered: the balance  medium    Hold is repaired and judged at FF in both     run r12 ECO judge and
        cells mix threshold voltages (SLVT, LVT,                modes by the repair stages, the ECO judge     sign-off hold at FF
        RVT), which scale differently at FF.                    and sign-off. Balance cells in one threshold
                                                                voltage are listed as a later change.
RV-26   Moving 1,194 sinks from upper tree nets to    medium    Confirmed by run r12's sign-off: 23 clock     run r12 sign-off
        leaves loads some leaves with more than 20              pins at up to 73.7 ps at TT (limit 60). A     clocks; next run's
        sinks, which could break the clock slew                 leaf now takes moved sinks only up to 24.     sign-off
        limit.
RV-27   The VGA register at the plan latency seems    medium    None needed: port budgets count from the      sign-off port budgets
        to leave 58 ps for the wire to the pin.                 mean clock arrival at the port registers
                                                                (section 11.2), so the latency does not eat
                                                                the budget.
RV-28   The ungated sinks' bands were not stated.     medium    All ungated sinks of run r12 stand in band 7  run r12 reports/4_2_cl
                                                                (the burst timer, valid detector, reset       ock_heads.txt
                                                                synchronizers and stages, mac_if, cfg_sync
                                                                register and clk_cfg phase flop), so one
                                                                head serves them (section 10.2).
RV-29   Small figures: the middle of the core is at   low       Corrected in sections 10.1, 10.2 and 10.8.    -
        x 209.1 um, the enable setup arithmetic
        could not be reproduced, and the 1,200-sink
        limit was cited to the wrong table.
======  ============================================  ========  ============================================  ======================

1.3 Rebuild findings
--------------------

A rebuild of the flow from an empty build folder on another machine, run
r12's and run r14's sign-off, and run r16's routed extraction showed the
following faults of the flow. They are
listed in the following table.

======  ============================================  ========  ============================================  ======================
Id      Failing case                                  Severity  Fix, or reason for none                       Covered by
======  ============================================  ========  ============================================  ======================
RV-30   A rebuild ended scan chains 3 and 4 on        high      The stitch stage ends every chain on a        make scan-rules-test,
        clk_mac flops (u_mac_if.desc_port_data),                clk_ln flop, moving a band's eastmost clk_ln  run r12 stitch stage
        while scan_out carries the FEC budget on                flop to the end where needed, and stops with  and sign-off slack
        clk_ln in the func mode: scan_out[3] read               FLW-64 otherwise (flow/scan_rules.tcl). Seen
        -100.3 ps of hold, which no ECO can mend.               to fail with SCAN_BREAK_CHAIN=3 and in CI on
                                                                bad chain orders.
RV-31   The ECO stages handed misses on: 5_3 passed   high      Each ECO stage judges its own extraction in   make eco-stage-test,
        shift hold at -9.41 ps and 17 pins over the             both modes, one corner a session, repeats     run r12 ECO judges
        slew limit, 5_4 and 5_5 passed setup misses,            repair and routing from its routed result
        and nothing after 5_3 judged the shift mode.            while it improves (at most three rounds),
                                                                and stops make with the figures.
RV-32   The clock stage named 19 distribution and     high      Cells are named apart from their nets, and    run r12 sign-off
        delay cells like their output nets; the                 every stage stops with FLW-89 before it       (failed), next run's
        written netlist cannot be read (yosys) and              saves a database with such a clash (seen to   sign-off
        the nets lose their parasitics.                         fail on run r12's 4_2_cts).
RV-33   The cap on moved sinks did not cure the       high      The clock stage now splits a leaf whose       next run's sign-off
        clock slew at TT: run r14 has 41 clock pins             sinks lie on both sides of an SRAM, or span   clocks
        at up to 82.9 ps (run r12: 23 at 73.7 ps).              more than 40 um, by SRAM channel (section
                                                                10.1). The routed slew is judged by the next
                                                                run's sign-off; until then it stays in
                                                                signoff/pending. Run r16's extraction of
                                                                its detailed routing, read at the typical
                                                                corner, puts every flop pin at or under
                                                                35.4 ps and every SRAM pin at or under
                                                                17.6 ps.
RV-47   The heads' clock pins on a long split net:    high      A third pair of split buffers stands at the   next run's sign-off
        run r16's extraction of its detailed                    middle of each pair of bands, so each head's  clocks
        routing, read at the typical corner, puts 9             net is a 26 um spur (section 10.1). The
        of the 21 gate heads' clock pins over 60 ps             clock stage's estimate of the heads' pins
        (up to 84.7 ps, the heads of tap 7), on                 falls to at most 29.5 ps; the latest sink
        second-pair nets of 123 um routed mostly on             rises from 341.1 to 349.1 ps (estimate).
        M4 (2.7 kohm).                                          Run r17's extraction of its detailed
                                                                routing, read the same way, puts every head
                                                                at or under 27.4 ps and every flop at or
                                                                under 37.0 ps; sign-off has not yet run.
======  ============================================  ========  ============================================  ======================

1.4 Burst state revision
------------------------

Three defects of the RTL changed how per-burst state is found and how heads
and status words are retired. The changed sections were reviewed again in
the same way. The defects and the review's findings are listed in the
following table.

======  ============================================  ========  ============================================  ======================
Id      Failing case                                  Severity  Fix, or reason for none                       Covered by
======  ============================================  ========  ============================================  ======================
RV-34   Per-burst state was found by a 2-bit burst    high      The burst number has 6 bits, unique for 505   bench numbers_config,
        number while about 36 bursts can be in                  cycles after a burst's end. The               numbers_phase,
        flight: a burst four later reused the                   configuration copy and the trim travel in     numbers_trim,
        configuration copy, trim, pair phase and                the delay line's spare bits, the pair phase   numbers_estimate
        window-sum set of a burst still in the                  sits in a 64-entry table by number, and the
        pipeline.                                               sets hold the whole number (sections 3.3 to
                                                                3.5, 4.5, 5.4).
RV-35   A stale head at a burst's end was retired     high      The timer retires such a head while the       bench stale_head,
        only when the end reached the timer, and the            burst runs and times a new head from its      stale_window
        next head's window was judged a cycle late,             load cycle (section 3.3).
        so its burst was lost or started late.
RV-36   Status words were pushed into a full status   high      Words wait for room in the FIFO, and heads    bench status_rounds,
        FIFO: a run of heads retired at once lost 7             are retired without a burst only while fewer  status_long, fifo_full
        of 71 words.                                            than five words wait (section 3.3, interface
                                                                4.2).
RV-37   A head retired during a long burst makes the  high      None needed: no head is armed while a burst   bench stale_head
        next descriptor head while the burst runs;              is in progress. A head behind a burst is
        if it were armed then, its starting code                armed when the end reaches the timer or by
        would reach the AFE inside the burst.                   its own start (section 3.3).
RV-38   With W = 0 the starting code reaches          high      Not fixed: the four-cycle arm lead is the     -
        vga_code at S - W - 1 and the AFE at S - W -            plan's arming rule, outside this change. A
        1 + D_afe, so the first D_afe cycles of an              MAC that needs the code settled at the first
        on-time burst lie under the old code and                sample gives the ONU a window that opens
        enter the histogram window.                             D_afe cycles later. Open.
RV-39   An arm in the start cycle with gate A closed  high      None needed: a head is armed by its own       bench stale_head,
        would lose sample k0, since the ADC                     start only within four cycles of the          stale_window
        registers sit behind gate A.                            previous burst's end, while gate A is still
                                                                open (its drain is longer).
RV-40   A burst 8 cycles long followed at once by     medium    None needed: the search takes Q, the target   bench guards,
        another would have its starting code and                and the starting code with the window's last  stale_window
        target replaced before its code stages run.             cycle and carries them down its pipeline
                                                                (section 4.2).
RV-41   A set's burst number has no reset, so after   medium    None needed: each set has a live bit cleared  bench ln_reset,
        65 bursts and a reset two sets could hold               by reset, and only a live set is matched      both_resets
        number 0.                                               (section 5.2).
RV-42   The short flag marks the burst that starts    medium    Not changed: the flag is defined by start     -
        early, not the earlier burst whose set it               spacing, and the earlier burst's word has
        takes, so that burst's status word does not             already left. A MAC reads a short flag as a
        show the lost estimate.                                 warning for the bursts ahead of it.
RV-43   The rule F <= n - 512 <= E has no stated      medium    None needed: the sets judge the record's age  bench workload
        width, and a long burst across the line-time            from F and E, saturating at 512, so the wrap
        wrap would stop its subtraction.                        does not enter (section 5.2).
RV-44   Arm to starting code (3 cycles) cannot hold   medium    Section 3.3 gives the arm of a head behind a  bench vga checks
        for a head armed at ke + 1, since the end               burst at the end's arrival, and section 8
        reaches the timer at ke + 4.                            gives the figure from that arm.
RV-45   At a burst boundary the 25G pairing and the   low       As specified: a neighbour lane comes from     bench workload
        FFE taps reach into the next burst's cycle.             the adjacent cycle, of whatever burst, and
                                                                is 0 only when that cycle is not valid
                                                                (sections 6.1 and 6.3).
RV-46   Small figures: the first burst's number       low       Corrected in sections 3.3, 3.5, 7.3 and 8     -
        after reset, the status latency in two                  and interface 4.2.
        places, the drain times that 7.3 refers to,
        the restore's region, and the trim row's
        reference cycle.
======  ============================================  ========  ============================================  ======================

1.5 Late head revision
----------------------

Two more defects of the burst timer concern a descriptor that reaches the
timer in the last cycles of a burst, before the burst's end has reached
it, and the descriptor behind heads retired at once. They are listed in
the following table.

======  ============================================  ========  ============================================  ======================
Id      Failing case                                  Severity  Fix, or reason for none                       Covered by
======  ============================================  ========  ============================================  ======================
RV-48   A head that arrived while a burst ran was     high      Every head not loaded by a burst's start is   bench late_head
        judged against its S + W only for ke + 1, so            judged for the first cycle in which it can
        one that became the head at its S + W or                be armed, also while a burst runs (section
        later was armed, its starting code shown,               3.3).
        and the descriptor behind it lost.
RV-49   The descriptor behind one or more heads       high      A descriptor taken because the heads ahead    bench stale_chain
        retired at once was judged as if it had                 of it were retired at once behind a burst is
        become the head in its first cycle, so one              retired at once only when its S + W lies
        whose S + W was that cycle was retired                  before its first cycle, and can start in its
        instead of starting there.                              window's last cycle (section 3.3).
RV-50   A head that became the head at a time-out (S  medium    Only a retirement at once of a head queued    bench timeout_head
        + W + 8 of the armed head ahead), or behind             behind a burst marks the descriptor behind
        heads retired at once that no burst's end               it as waiting; any other head that becomes
        started, in its own S + W was armed: its                the head in T = S + W is retired at once
        starting code was shown, and the descriptor             (section 3.3).
        behind it lost its first window cycles.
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
