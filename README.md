# Admiralty-BWR

Admiralty-BWR is the burst-mode baseline-wander and gain restorer for one 50G PON
OLT receive port, in ASAP7. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit
ADC samples, sets the AFE's VGA code from a preamble histogram, subtracts a
centered 512-cycle wander estimate, equalizes each sample with an FFE trained by
sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to the
FEC decoder. Fourteen 128 x 64 SRAMs hold the 256-cycle sample delay line and the
level records. The block is one flat level, `bwr`.

![placed and routed strip of run r20, each unit's cells coloured from ingress in the west to the east units](runs/img/r20_overview.png)

**Signed off: run r20** (runs/r20_eco_judge_first_signoff.rst) laid out
the RTL of commit ba6ff04 with the flow of commit aea07fb from an empty
build folder, and `signoff run` with the files of commit c0e120b ended
SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not
applicable): setup +2.26 ps and hold +8.54 ps over both modes and the SS,
TT and FF corners, clock-pin slew at TT 38.1 ps (60), static drop 2.16%
and 2.72%, DRC, LVS, equivalence with synthesis and the RTL, gate-level
runs, structure with the narrowed unread-input list, crossings, routing
and power. runs/signoff.csv holds its figures (`--record`). Of the own
checks, scan-shift, fourstate, cell-mix and vga-latency pass, and
clock-latency fails: clk_ln's routed insertion is 360.7 ps against 350,
and group A's mean 341.1 ps, 1.1 ps outside its 25 ps window from the
315 ps plan (signoff/pending).

**The RTL at this commit is not the one signed off.** It adds the burst
timer mend of RV-50 (commit 5bb4a2c: a head that becomes the head when
the armed head ahead of it times out, in its own S + W, is retired at once
and shows no starting code), which no layout carries yet; run r20 carries
the RTL of commit ba6ff04. The mend passes bench timeout_head and every
other bench run (function check of this commit: bench 17 of 17 items,
coverage 99.4% of lines and 97.7% of branches, mutants 29 of 30 and 18 of
20 in control logic, with the same three survivors).

The RTL changed after run r14 to mend five defects that directed bench
runs showed (doc/design_review.rst RV-34 to RV-36, RV-48 and RV-49):
per-burst state found by a 2-bit burst number while about 36 bursts can be
in flight, a head left late behind one that was stale at a burst's end,
status words lost while the MAC takes every word, a head that reached the
burst timer in a burst's last cycles judged against its S + W too early
(commit ec59bac), and the descriptor behind heads retired at once retired
when its S + W was the first cycle from which it could start (commits
36c7886 and ba6ff04). Runs r16 to r19 laid out earlier states of this
work and did not reach sign-off within their sessions: after detailed
routing, three ECO stages each routed in full, about 2 h each on the Xeon
machine of those runs. Run r20 gives every stage hash of run r19 through
detailed routing, on an AMD EPYC machine, and its ECO stages judge their
input first and try threshold-voltage swaps before they route, so that it
routed once after detailed routing and reached the GDS 3 h 5 min after
its first make.

Release 1.1 is commit 23673af (run r09), recorded in
runs/release-1.1.rst; release 1.0 (commit fa98adf) came from run r08, which
was not signed off. Release 1.2 is not made. In the table below, the
function rows come from this commit's bench, coverage and mutants check,
and the layout rows from run r20 unless a row names another run.

## Targets and results

The targets of the requirements and the locked limits are listed below; the
row's last column names the run, and "function check" is the bench, coverage
and mutants check of this commit (`make function`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 48 samples per cycle | 48 (bench workload run) | function check, r20 sign-off |
| Bench runs passing | 12 of 12 | 12 of 12 (23 cases, chained); gate-level runs 24 of 24 on the RTL of ba6ff04 | function check, r20 sign-off |
| Line and branch coverage | 90% | 99.4% and 97.7% | function check, r20 sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | function check, r20 sign-off |
| Size | about 50,000 instances (corrected to the first synthesis, about 101,000 cells) | 101,158 synthesised, 111,728 placed standard cells at FFE_TAPS = 2 | r20 sign-off, make cell-mix |
| Synthesised cells (size check) | 150,000 (1.5 x 100,000) | 101,158 | r20 sign-off |
| Die area (frozen outline) | at most 35,028.5 um2 | 35,028.5 um2 (418.5 x 83.7 um) | r20 sign-off |
| Setup slack, both modes, SS/TT/FF | 0 ps | +2.26 ps (func SS, a u_record group sum); r14 +19.0 ps | r20 sign-off |
| Hold slack, both modes, SS/TT/FF | 0 ps | +8.54 ps (FF); r14 +10.4 ps | r20 sign-off |
| Slew, capacitance | Liberty's | 0 pins over; worst slew 306.4 ps (320), worst load 19.81 fF (23.04) | r20 sign-off |
| Starting utilization | 54% | 54.0% floorplan, 58.7% routed | r20, make cell-mix |
| Aspect ratio | 5:1 | 413.10 x 82.62 um core | r20 sign-off |
| SLVT share | at most 25% | 1.7% | r20, make cell-mix |
| VGA code latency | at most 12 cycles | 12 | r20, make vga-latency (bench vectors of five runs) |
| No control output unknown after reset | none | none | r20, make fourstate |
| Scan chains | 16 of at most 1,000 | 16 of 933 and 934 flops, every chain shifts | r20, make scan-shift |
| clk_ln insertion | 350 ps | 360.7 ps (miss by 10.7 ps); r14 357.8 ps; 337.0 ps at the clock stage | r20, make clock-latency; 4_2_cts.log |
| clk_cfg insertion | 420 ps | 331.1 ps | r20, make clock-latency |
| clk_ln skew, every sink | 80 ps | 44.4 ps; 31.3 ps at the clock stage | r20, make clock-latency; 4_2_cts.log |
| Region latency against the plan | within 25 ps of plan | +10.5 to +26.1 ps of one 315 ps plan (group A +26.1, miss by 1.1 ps) | r20, make clock-latency |
| Port registers against the clk_ln mean | 35 ps (plan), 48 ps (sign-off) | -3.3 to +8.7 ps; sign-off 10.4 ps (SS) | r20, make clock-latency, sign-off |
| Gate enable slack, SS TT FF | not negative | setup 270.9 / 447.5 / 545.6 ps, hold 207.7 / 154.0 / 121.8 ps | r20, make clock-latency |
| Flops behind regional gates | at least 85% | 90.2% | r20, make clock-latency |
| Clock-pin slew at TT | 60 ps | 38.1 ps, 0 of 15,002 pins over; r14 82.9 ps (miss) | r20 sign-off |
| Static IR drop | 3% per rail | 2.16% VDD, 2.72% VSS | r20 sign-off |
| Routing | no overflow, no violation | 0 overflow, 0 router violations in detailed routing and the ECO stage's routing; sign-off routing check passes | r20 |
| DRC | no rule beyond a stock block's | none | r20 sign-off |
| LVS | clean | passes | r20 sign-off |
| Equivalence with synthesis | proved | proved | r20 sign-off |
| Equivalence with the RTL | proved | proved | r20 sign-off |
| Power (TT, workload) | - | 170.9 mW | r20 sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the reference model, the RTL of
every unit at full size, the self-checking bench, the constraints of both
modes, a flow from RTL to GDS (synthesis that keeps register names,
floorplan, macro row, power grid, region-guided placement, scan stitching,
the balanced clock distribution with gate clones, repair at both corners
and in shift mode, global and detailed routing, four post-route ECO stages
that judge their own extraction in both modes, fillers, GDS), and sign-off
of the current RTL: run r20, built from an empty build folder with
`make`, ends SIGNOFF PASS (28 checks; setup +2.26 ps, hold +8.54 ps),
and its own scan-shift (16 chains, every flop held), four-state, cell-mix
(SLVT 1.7%, utilization 58.7%) and VGA-latency (12 cycles) checks pass.
The clock-pin slew at TT that run r14 missed (82.9 ps) is 38.1 ps in run
r20, with the leaf split by SRAM channel and the third pair of split
buffers (commits 5dd5286 and 2ede962).

The post-route ECO stages (runs/r11_clean_checkout_signoff.rst) each repair
in one session and route in others (flow/eco_stage.sh), so that a router
stop on a pin without an access point (DRT-1231) is tried again from the
saved database in a clean session. Each stage first judges its input
(round 0), and an input that meets the stage's targets is its output
unchanged, with no repair and no routing. The functional stages 5_4 and
5_5 then try threshold-voltage swaps alone on the input's extraction
(flow/eco_vt_setup.tcl: every cell on a setup path under +5 ps moves one
step from R to L or L to SL, except where its output has under 10 ps of
hold slack), judged in both modes on that extraction since the kit's L, R
and SL cells share their layout; only a miss after that is repaired and
routed. The four judge sessions of a round run side by side. These steps
came with run r20: each routing in full took about 2 h on the Xeon machine
of runs r17 to r19, and three of them after detailed routing made the
flow longer than a working session.
- 5_3_eco_shift: shift-mode hold and slew at both corners, routing every
  signal net again from its guides in the first round (routing with the
  kept wires stopped on DRT-1231 in all six attempts on run r10's layout
  and in run r17's attempt).
- 5_4_eco_func: functional slew, setup and hold, routed in full in the
  first round as well.
- In every routed stage, an attempt that the router stops on a pin without
  access point (DRT-1231) or ends on a net whose connectivity it names as
  broken (DRT-0206) is followed by another that routes in full with that
  net's wire removed and a shuffled net order, up to four attempts. A
  routing in full frees every signal net and the nets from the clock ports
  to their muxes, and keeps the wires of the clock tree.
- 5_5_eco_setup: functional repair in rounds that give the resized cells'
  nets their extracted parasitics back (the Steiner estimate of those nets
  read +30.4 ps where extraction read -134.6 ps), a 10% load margin, and
  routing in full.
- 5_6_eco_vt: SLVT swaps of the drivers of any pin that the routing in full
  left over a slew or load limit, without routing (one driver in run r11).

Open, listed in signoff/pending with its figures and cause:
- The own clock latency report (make clock-latency) on run r20: clk_ln
  insertion 360.7 ps against 350 (latest sink under head C4_0, whose sinks
  spread 32.0 ps), and group A's mean 341.1 ps, +26.1 ps from the 315 ps
  plan against a 25 ps window. The routed mean over every sink (337.2 ps)
  lies about 15 ps after the clock stage's estimate (322.5 ps), as in run
  r14 (10 to 13 ps); every other figure of the report is met. A fix
  changes the clock stage and every stage after it.

Open, not in signoff/pending:
- The RTL mend of RV-50 (commit 5bb4a2c) is not laid out: run r20, the
  signed-off layout, carries the RTL of commit ba6ff04, whose burst timer
  arms a head that becomes the head in its S + W behind a time-out (bench
  timeout_head fails on it in rounds 0, 1 and 5). The next layout takes
  the mend from synthesis; no ECO of run r20's database was made.
- Functional setup closes with +2.26 ps at the slow corner (u_record group
  sums fed from u_ingress.ing_data, captured on a gate B leaf clocked
  before the launch). Run r20 reached it by threshold-voltage swaps alone
  on the extraction of the shift-mode ECO stage (272 swaps, 44 of them
  registers), with no routed functional repair. The swap stage stops at
  +5 ps in its own session, where the judge and sign-off, one corner a
  session, read 2.26 ps.
- The `make views` output was last made on run r14's database and is not
  handed off (its abstract comparison: hold up to 46.5 ps optimistic at SS,
  against run r09's 44.8 ps); doc/integration.rst still carries runs r08
  and r09's figures, and release 1.2 is not made.
- `make signoff` exits with an error while the own clock-latency check
  fails; its sign-off run itself passes (run r20, with the files of
  commit c0e120b: SIGNOFF PASS, 29 checks, the record compared).
- Build time: detailed routing took 46 min on run r20's AMD EPYC machine
  and 1 h 48 min on run r19's Intel Xeon machine, and a routing in full of
  an ECO stage 55 min against 2 h 2 min. Run r20 took 3 h 5 min from its
  first make to the GDS and about 1 h more for sign-off and the own checks;
  on a Xeon machine it would take about twice that. The stages are kept by
  content key in the build folder, so a build that is stopped goes on from
  its last finished stage.
- Repeatability: runs r19 (Intel Xeon) and r20 (AMD EPYC) give the same
  stage hashes from synthesis through detailed routing, and the same
  routing of the shift-mode ECO stage (657,738 um, 1,044,753 vias).
- The detailed router stops on pins without an access point when it keeps
  the wires of untouched nets (DRT-1231: six routings of run r10's layout
  stopped so, and so did the incremental first attempt of run r17's
  shift-mode stage, at an SE pin, ending 62 min after it started); why was
  not found. So the first round of every routed ECO stage routes in full
  (commit 4ac5c72); later rounds still start incrementally.
- The reference model takes the descriptor behind heads retired at once
  after a burst no earlier than ke + 2 (ke + 3 behind two such heads).
  Plan 3.3 lets it start from max(ke + 1, K + 4), so when the first stale
  head's S + W lies at ke - 3 or earlier (ke - 4 or earlier with two), a
  sample in that descriptor's window before the model takes it is counted
  without a descriptor where the RTL starts the burst. The model refuses
  samples between that cycle and its bound of max(ke + 3, K + 3) as
  ambiguous (commit df1cc34). No vector run places samples there, and bench
  stale_chain tests the rule directly for K from ke - 1 to ke + 1.
- The design is twice the first instance estimate; the specification
  (section 9.1.1) corrects the planned size to the first synthesis.

## RTL freeze

The RTL is frozen at commit b014eb0: rtl/ and macros/ are unchanged since
commit bb87dfa, and runs r06 to r09 call for no RTL change (their misses lie
in the clock tree, the power grid and the flow). The frozen outline is a die
of 418.5 x 83.7 um around a core of 413.10 x 82.62 um (5:1, 54% starting
utilization), and the floorplan stage keeps its 306 rows. After the freeze
an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

Seven such changes followed, each with the directed bench runs that fail
without it (doc/design_review.rst RV-34 to RV-36 and RV-48 to RV-50):

| Commit | Change | Runs |
|---|---|---|
| 8a76812 | 6-bit burst number; configuration copy and trim carried in the delay line's spare bits; pair phase table by number; window-sum sets matched on the whole number | numbers_config, numbers_phase, numbers_trim, numbers_estimate |
| 9b9307b | a head stale at a burst's end retired while the burst runs, and a new head timed from its load cycle | stale_head, stale_window |
| e0abcb8 | status words wait for room in the status FIFO; STATUS_DROP counts words lost to a MAC-side reset | status_rounds, status_long, fifo_full, mac_reset |
| ec59bac | a head that reaches the timer while a burst runs is judged against its S + W for the first cycle in which it can be armed | late_head (chained behind stale_window) |
| 36c7886, ba6ff04 | a descriptor that waited behind one or two heads retired at once is retired only when its S + W lies before the first cycle from which it can start, and can start in its window's last cycle | stale_chain (chained behind late_head) |
| 5bb4a2c | only heads retired at once behind a burst mark the descriptor behind them as waiting; a head that becomes the head at a time-out, or behind heads retired at once that no burst's end started, in its S + W or later is retired at once | timeout_head (chained behind stale_chain) |

At synthesis they add 0.3% of cells (101,172 against 100,919) and leave
the area within 0.1% (17,224.2 um2 with the macros, against 17,237.9 um2),
so the floorplan's utilization stays at 54.0% (runs r19 and r20). No ECO
script or patch of an earlier layout exists: the post-route ECO stages are
part of the flow, and the changed RTL is laid out again from synthesis.

## Surviving mutants

Three mutants of the standard draw survive the bench, 1 of 30 in all logic
and 2 of 20 in control logic (sign-off's mutants check on the bench of this
commit). Each is listed with the reason found for it, and none is excluded
from the check. None of the three changes an output under inputs that the
specification allows, so no test can catch it.

| Mutant | Reason |
|---|---|
| histogram count bit 6 of bin 22 stuck at 0 | The count of bins 0 to 22 then reads modulo 64, never above its true value, which can only move the selected bin from 22 to 23. DB2 gives 54 for both, so the VGA code and the trim do not change. A trial with twelve bursts whose count of bins 0 to 22 reached 93 to 3,028 in one window, five of which select bin 22, gave the same outputs. |
| gain result pipeline not cleared by rst_ln_n | The 12-stage result pipeline keeps shifting while the reset holds gate A open, so a reset of the 32-cycle minimum empties it before vga_code leaves 32. The ln_reset run resets 7 cycles into the pipeline, and a trial with the reset started in each cycle from 6 before to 15 after the window's last sample (less the two that the model refuses) gave the same outputs. |
| region B drain constant bit 3 inverted | The drain grows from 320 to 328 cycles and gate B stays open longer. Region B holds no state that needs a clock once its pipeline is empty, so only power changes. The windows run arms a burst in the cycle in which the drain runs out, and a trial with arms in every cycle from 300 to 345 cycles after a burst's last cycle gave the same outputs. |

Mutants of the draw that need a directed case are caught by the following runs:

| Mutant | Caught by |
|---|---|
| spacing counter bit 2 inverted | guards run, two bursts at the minimum spacing of 8 cycles |
| SOFT_THRESH copy taken at the burst's start instead of its arm | windows run, SOFT_THRESH written between a burst's arm and its start |
| STATUS_DROP carry flag inverted | mac_reset run, three status words lost to rst_mac_n, on cycles of both parities |

## Build and test

Tools that the project needs: `signoff` (the sign-off command of this machine),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout (GDS), Python 3 with NumPy.

Only SIGNOFF PASS from `signoff` signs the design off. The project's own
scripts cover what the command does not measure: the scan shift simulation,
the four-state reset check, the clock latency report, the SLVT share and
utilization, and the VGA latency. The SDC sets no clock-path slew limit, so
no own clock-slew measurement is run; sign-off's clock check judges clock-pin
slew at the typical corner.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, the ECO stage driver against a stand-in router (tests/eco_stage_test.sh), bench, coverage and mutants through signoff, synthesis to global placement, `signoff run --early`, floorplan check |
| `make bench` | the bench through signoff |
| `make cases` | regenerates tests/cases from the model |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with the timing report and picture |
| `make route` | scan stitching, clock trunk, repair, global and detailed routing, four post-route ECO stages on the extracted layout (shift-mode hold and slew; functional slew, setup and hold; functional slew, setup and hold on restored extracted parasitics; SLVT swaps for slew), each first judging its input and passing it on where it meets the targets, the functional ones then trying threshold-voltage swaps without routing, each repair in one session and routed in others with a retry after a router stop on a pin without access point (flow/eco_stage.sh), fillers |
| `make gds` | the GDS of the routed database |
| `make views` | the hand-off views in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, latency report |
| `make route-images` | pictures of the routed strip, its clock nets and the congestion map |
| `make own-checks` | scan shift, four-state, clock latency, cell mix and VGA latency checks |
| `make check-floorplan` | floorplan and scan targets on a placed database |
| `make fourstate` | four-state reset check in Icarus |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; fails if any of them fails |

A flow build folder other than build/flow is given as `FLOW_BUILD=...`, and
sign-off then takes `-D flow=...`. In shift mode the functional ports carry
the scan budget (3 ns), which signoff/bwr.toml states, since the locked
limits give them budgets in the functional mode only.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, top module `bwr`, parameter FFE_TAPS |
| macros/ | behavioural model of fakeregfile_128x64 with its LEF pins |
| model/ | bit-accurate reference model |
| tests/ | vector generator and generated vectors (tests/cases) |
| tb/ | testbench and the four-state check |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings and the Tcl stages |
| scripts/ | floorplan check, scan shift simulation, clock latency report, hold buffer report, cell mix, VGA latency, IR map, abstract comparison |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, review, integration notes |
| runs/ | run table and records |
