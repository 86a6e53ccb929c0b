.. ==========================================================================
.. r05_stock_clock_tree.rst : stock clock tree trial on the placed strip
.. ==========================================================================

==========================
r05 Stock clock tree trial
==========================

The stock tree builder was run on the placed database of r04 (make
cts-trial, flow/cts_trial.tcl, 8 threads, 1 min 11 s) with BUFx12f, BUFx8 and
BUFx4 buffers and clock wires estimated on M5. It measures what the project's
own trunk has to beat. The database is not used by any later stage.

The builder found nine clock nets and built each below its gate, with no
balancing between them::

    [INFO CTS-0010]  Clock net "clk_c" has 8300 sinks.
    [INFO CTS-0011]  Clock net "clk_b_regs" for registers has 2370 sinks.
    [INFO CTS-0010]  Clock net "clk_a" has 2042 sinks.
    [INFO CTS-0011]  Clock net "clk_free_regs" for registers has 1152 sinks.
    [INFO CTS-0010]  Clock net "clk_d" has 569 sinks.
    [INFO CTS-0010]  Clock net "clk_cfg" has 173 sinks.

With propagated clocks and placement parasitics at SS the report
(4_cts_trial.rpt) gave these figures.

=========================================  ===========  ===========
Figure                                     Limit        Trial
=========================================  ===========  ===========
clk_ln latency, latest register            350 ps       890 ps
clk_ln setup skew                          80 ps        367 ps
clk_cfg latency, latest register           420 ps       1,508 ps
Worst setup slack                          0 ps         -320 ps
Worst hold slack                           0 ps         -538 ps
=========================================  ===========  ===========

The worst hold paths run from clk_ln registers (reset stage, burst-timer
counters, at about 775 ps) into clk_cfg registers in axi_regs (at about
1,310 ps), because the clk_cfg tree is grown after its gate at the east end
of a tree that already carries 780 ps. The clk_ln skew comes from the gated
regions' trees, each balanced only to itself.

The trunk of the plan (section 10) addresses both: one trunk on M6 with
balance delay ahead of the gates near the root, region trees grown below each
gate to one planned latency, and the clk_cfg gate tapping the trunk's east end
at the same latency as the registers. Not run: hold repair, the fast corner,
and any routing.
