# Admiralty-BWR

Admiralty-BWR is the burst-mode baseline-wander and gain restorer for one 50G PON
OLT receive port, in ASAP7. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit
ADC samples, sets the AFE's VGA code from a preamble histogram, subtracts a
centered 512-cycle wander estimate, equalizes each sample with an FFE trained by
sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to the
FEC decoder. Fourteen 128 x 64 SRAMs hold the 256-cycle sample delay line and the
level records. The block is one flat level, `bwr`.

![placed and routed strip of run r19 after detailed routing, each unit's flops coloured from ingress in the west to the east units](runs/img/r19_overview.png)

The RTL changed after run r14 to mend five defects that directed bench
runs showed (doc/design_review.rst RV-34 to RV-36, RV-48 and RV-49):
per-burst state found by a 2-bit burst number while about 36 bursts can be
in flight, a head left late behind one that was stale at a burst's end,
status words lost while the MAC takes every word, a head that reached the
burst timer in a burst's last cycles judged against its S + W too early
(commit ec59bac), and the descriptor behind heads retired at once retired
when its S + W was the first cycle from which it could start (commits
36c7886 and ba6ff04). **No layout of the current RTL is signed off.**
Run r19 (runs/r19_stale_chain_layout.rst) lays out the RTL of commit
ba6ff04 from an empty build folder, with the flow of commit 821042f up to
detailed routing and that of commit dd3205c after it, in a clean clone of
commit 927bce5. At this commit its detailed routing has ended with no
violation (setup -32.9 ps on a u_record group sum at the slow corner on
its extraction, before any ECO stage). Its shift-mode ECO stage routed in
full with no violation and no connectivity break, and met the shift
mode's targets in one round (hold +8.54 ps at FF); functional setup on its
extraction reads -31.36 ps on 31 u_record group sums. At this commit
5_4_eco_func runs, and 5_4 to sign-off have yet to run.

Run r18 (runs/r18_late_head_layout.rst) laid out the RTL of commit ec59bac
and routed with no violation (setup -25.5 ps on a u_record group sum at
the slow corner on its extraction, before any ECO stage). Its shift-mode
ECO stage's routing in full ended with the router's connectivity check
broken on the clk_mac net (DRT-0206), which the stage driver now tries
again (commit 821042f). The run was stopped in that second attempt and
not continued, since its RTL has the defect of RV-49.

Runs r16 and r17 laid out the RTL before the last two mends. Run r16
(runs/r16_burst_state_layout.rst) routed with no violation, and its
extraction, read at TT as a diagnostic, put 9 of the 21 gate heads over the
60 ps clock-slew limit (up to 84.7 ps) on long split nets of the
distribution. Run r17 (runs/r17_third_split_layout.rst), with the third
pair of split buffers of commit 2ede962 (doc/plan.rst 10.1, RV-47) that
run r18 keeps, routed with no violation, and its extraction, read the same
way, puts every flop clock pin at or under 37.0 ps, every SRAM pin at or
under 17.6 ps and every gate head at or under 27.4 ps. Its shift-mode ECO
stage met its targets; functional setup on that stage's extraction read
-42.88 ps on 17 u_record group sums. Run r17 was stopped in 5_4_eco_func
when the burst timer changed.

The last layout that sign-off passed is run r11 (commit 4da55f5, SIGNOFF
PASS in both modes at SS, TT and FF), of the RTL before these fixes and
with the serial clock trunk that the current flow has replaced. Run r14
(runs/r14_clean_rebuild_signoff.rst, commit db316b0, the same earlier RTL)
built the block from an empty build folder with the flow before the leaf
split, and sign-off ended SIGNOFF FAIL on one check, clocks: 41 of 14,879
clock pins over the 60 ps slew limit at TT (worst 82.9 ps, a leaf whose
sinks spread over 32 x 29 um among the SRAM macros). Every other check
passed (setup +19.0 ps, hold +10.4 ps). runs/signoff.csv holds run r14's
figures, written by `signoff run --record`.

Release 1.1 is commit 23673af (run r09), recorded in
runs/release-1.1.rst; release 1.0 (commit fa98adf) came from run r08, which
was not signed off. Release 1.2 is not made. In the table below, the
function rows come from this commit's bench, coverage and mutants check;
layout rows come from run r14 (the earlier RTL) where a row names it, and
otherwise from run r11.

## Targets and results

The targets of the requirements and the locked limits are listed below; the
row's last column names the run, and "function check" is the bench, coverage
and mutants check of this commit (`make function`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 48 samples per cycle | 48 (bench workload run) | function check |
| Bench runs passing | 12 of 12 | 12 of 12 (22 cases, chained); gate-level runs not yet made on the current RTL (r14: 24 of 24) | function check |
| Line and branch coverage | 90% | 99.4% and 97.7% | function check |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | function check |
| Size | about 50,000 instances (corrected to the first synthesis, about 101,000 cells) | 100,905 synthesised, 111,182 placed standard cells at FFE_TAPS = 2 | r14 sign-off, make cell-mix |
| Synthesised cells (size check) | 150,000 (1.5 x 100,000) | 100,905 | r14 sign-off |
| Die area (frozen outline) | at most 35,028.5 um2 | 35,028.5 um2 (418.5 x 83.7 um) | r14 sign-off |
| Setup slack, both modes, SS/TT/FF | 0 ps | +19.0 ps; r11 +22.3 ps (func SS) | r14 sign-off |
| Hold slack, both modes, SS/TT/FF | 0 ps | +10.4 ps; r11 +6.7 ps (shift FF, an AXI address input) | r14 sign-off |
| Slew, capacitance | Liberty's | 0 pins over; worst slew 292.1 ps (320), worst load 20.0 fF (23.04) | r14 sign-off |
| Starting utilization | 54% | 54.0% floorplan, 58.5% routed | r14, make cell-mix |
| Aspect ratio | 5:1 | 413.10 x 82.62 um core | r14 sign-off |
| SLVT share | at most 25% | 1.4% | r14, make cell-mix |
| VGA code latency | at most 12 cycles | 12 | make vga-latency (bench vectors of five runs) |
| No control output unknown after reset | none | none | make fourstate |
| Scan chains | 16 of at most 1,000 | 16 of 925 and 926, every chain shifts | r11, make scan-shift |
| clk_ln insertion | 350 ps | 357.8 ps (miss by 7.8 ps); r11 365.3 ps; 330.1 ps at r14's clock stage (target 325) | r14, make clock-latency; 4_2_cts.log |
| clk_cfg insertion | 420 ps | 341.3 ps; r11 333.9 ps | r14, make clock-latency |
| clk_ln skew, every sink | 80 ps | 44.7 ps; r11 130.9 ps (miss); 24.8 ps at r14's clock stage (target 65) | r14, make clock-latency; 4_2_cts.log |
| Region latency against the plan | within 25 ps of plan | +11.9 to +19.6 ps of one 315 ps plan (cfg +19.6); r11 -13.1 to +31.0 ps (miss); +1.5 to +7.8 ps at r14's clock stage (target 10) | r14, make clock-latency; 4_2_cts.log |
| Port registers against the clk_ln mean | 35 ps (plan), 48 ps (sign-off) | +0.7 to +2.1 ps; sign-off 10.1 ps (FF); r11 40.6 to 43.1 ps (plan missed) | r14, make clock-latency, sign-off |
| Gate enable slack, SS TT FF | not negative | setup 171.1 / 378.1 / 488.4 ps, hold 190.5 / 139.8 / 109.4 ps | r14, make clock-latency |
| Flops behind regional gates | at least 85% | 89.6% | r14, make clock-latency |
| Clock-pin slew at TT | 60 ps | 82.9 ps, 41 of 14,879 pins over (miss); r11 48.4 ps; r16's routed extraction read at TT (not sign-off): flops 35.4 ps, SRAMs 17.6 ps, 9 of 21 gate heads over, up to 84.7 ps | r14 sign-off; r16 5_2_route |
| Static IR drop | 3% per rail | 2.15% VDD, 2.71% VSS | r14 sign-off |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, after the ECO stages too; sign-off routing check passes | r14 |
| DRC | no rule beyond a stock block's | none | r14 sign-off |
| LVS | clean | passes | r14 sign-off |
| Equivalence with synthesis | proved | proved | r14 sign-off |
| Equivalence with the RTL | proved | proved | r14 sign-off |
| Power (TT, workload) | - | 170.5 mW | r14 sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the reference model, the RTL of
every unit at full size, the self-checking bench, the constraints of both
modes, a flow from RTL to GDS (synthesis that keeps register names,
floorplan, macro row, power grid, region-guided placement, scan stitching,
the balanced clock distribution with gate clones, repair at both corners
and in shift mode, global and detailed routing, four post-route ECO stages
that judge their own extraction in both modes, fillers, GDS) and the
hand-off views (`make views`, last written for run r09's layout as a
release, and run on run r14's database, which is not signed off). In run
r11 every sign-off check passes or is not applicable (SIGNOFF PASS, 28
checks; setup +22.3 ps, hold +6.7 ps). In run r14, built from an empty
build folder with the current flow, every check passes except clocks
(clock-pin slew at TT): setup +19.0 ps and hold +10.4 ps over both modes
and the SS, TT and FF corners, no slew or load over Liberty's limits,
static drop 2.15% and 2.71%, DRC, LVS, equivalence with synthesis and the
RTL, gate-level simulation, crossings, routing, power. antenna is not
applicable (the kit has no antenna rules). Run r14's own scan-shift (16
chains, every flop held), four-state, cell-mix (SLVT 1.4%, utilization
58.5%) and VGA-latency (12 cycles) checks pass.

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
- Clock-pin slew at TT (sign-off's clocks check): run r14 has 41 of 14,879
  clock pins over the 60 ps limit, up to 82.9 ps, on leaves among the SRAM
  macros of the south row. The clock stage now splits such leaves by SRAM
  channel (commit 5dd5286), and run r16's routed extraction, read at TT as
  a diagnostic, has no flop or SRAM pin over (at most 35.4 ps), but 9 of the
  21 gate heads over, up to 84.7 ps, on second-pair split nets of up to
  123 um routed mostly on M4. With the third pair of split buffers of
  commit 2ede962 (RV-47), run r17's routed extraction, read the same way,
  has no sink's clock pin over (flops at most 37.0 ps, SRAMs 17.6 ps, gate
  heads 27.4 ps). Sign-off has not yet read it.
- The own clock latency report: run r14 misses only the clk_ln insertion,
  357.8 ps against 350 (the distribution routed 10 to 13 ps later than
  estimated; the latest sink is in head B2, whose tree spreads 37.9 ps).
  The clock stage of run r16 estimates the latest sink at 341.1 ps, and the
  third split pair at 349.1 ps, so the routed insertion is expected to miss
  350 again. Run r11's serial trunk missed insertion (365.3 ps), skew
  (130.9 ps) and three groups.

Open, not in signoff/pending:
- No layout of the current RTL is signed off (above): gate-level runs,
  equivalence with the RTL, the structure check with the narrowed
  unread-input waiver (axi_wdata[24] to [31] and axi_wstrb[3]) and every
  other sign-off check have yet to run on it. The structure check passed on
  run r16's 4_1_scan netlist, which is not the final one. The `make views`
  output of run r14 is not handed off (its abstract comparison: hold up to
  46.5 ps optimistic at SS, against run r09's 44.8 ps), doc/integration.rst
  still carries runs r08 and r09's figures, and release 1.2 is not made.
- Runs r16 and r17 on this machine (Intel Xeon at 2.0 GHz) took 1 h 45 min
  and 1 h 37 min in detailed routing, where run r14 (AMD EPYC) took 45 min,
  so a build from synthesis to sign-off takes more than one 8 h session here
  (run r18 took 1 h 7 min from synthesis through 5_1_grt, and run r17 about
  5 h from 5_1_grt through 5_3_eco_shift); the stages
  are kept by content
  key in the build folder, so a build that is stopped goes on from its last
  finished stage.
- Repeatability: run r16 and an earlier attempt of the same stages, in a
  clean clone of commit 6bd12cf on an earlier machine start, gave the same
  4_1_scan and 4_2_cts hashes and the same figures at 4_3, 4_4 and
  5_1_grt; the earlier
  attempt's processor was not recorded, so this does not show
  repeatability across machines.
- Run r14's 5_3_eco_shift was the first real ECO stage to need a second
  round (two pins over the slew limit after routing in full); its second
  round met every target. Stages 5_4 and 5_5 met theirs in one round.
- Hold closes with 10.4 ps to spare in run r14 (6.7 ps in run r11). The
  stages before routing read the ICG views without the when condition and
  keep the platform's wire values, which read within 9 ps of extraction on
  run r11's routed database. Run r14's global route repaired setup only to
  -21.3 ps (run r12: +10.5 ps) after inserting 1,345 hold buffers; the ECO
  stages closed it. On the current RTL, run r16's global route ended at
  -38.9 ps after 1,347 hold buffers and its detailed routing read -66.1 ps
  (u_record group sums fed from u_ingress.ing_data, through weak drivers on
  long wires, with the capture clocked 45.5 ps before the launch); run r17's
  global route ended at -33.0 ps and its shift-mode ECO stage's extraction
  reads -42.88 ps on 17 u_record group sums, which launch paths with at
  least +362.6 ps. Run r18's global route ended at -11.32 ps and its
  detailed routing read -25.5 ps. Run r19's global route ends at
  -11.87 ps, its detailed routing reads -32.9 ps and its shift-mode ECO
  stage's extraction -31.36 ps on 31 u_record group sums; whether its
  functional ECO stages close setup is not yet known.
- The detailed router stops on pins without an access point when it keeps
  the wires of untouched nets (DRT-1231: six routings of run r10's layout
  stopped so, and so did the incremental first attempt of run r17's
  shift-mode stage, at an SE pin, ending 62 min after it started); why was
  not found. Each pass of an incremental routing covers the whole die and
  takes as long as a pass of routing in full, so since commit 4ac5c72 the
  first round of every ECO stage routes in full; later rounds still start
  incrementally. A routing in full took 54 minutes in run r14 and 1 h
  52 min in run r17's shift-mode stage.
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

Six such changes followed, each with the directed bench runs that fail
without it (doc/design_review.rst RV-34 to RV-36, RV-48 and RV-49):

| Commit | Change | Runs |
|---|---|---|
| 8a76812 | 6-bit burst number; configuration copy and trim carried in the delay line's spare bits; pair phase table by number; window-sum sets matched on the whole number | numbers_config, numbers_phase, numbers_trim, numbers_estimate |
| 9b9307b | a head stale at a burst's end retired while the burst runs, and a new head timed from its load cycle | stale_head, stale_window |
| e0abcb8 | status words wait for room in the status FIFO; STATUS_DROP counts words lost to a MAC-side reset | status_rounds, status_long, fifo_full, mac_reset |
| ec59bac | a head that reaches the timer while a burst runs is judged against its S + W for the first cycle in which it can be armed | late_head (chained behind stale_window) |
| 36c7886, ba6ff04 | a descriptor that waited behind one or two heads retired at once is retired only when its S + W lies before the first cycle from which it can start, and can start in its window's last cycle | stale_chain (chained behind late_head) |

At synthesis they add 0.3% of cells (101,172 against 100,919) and leave
the area within 0.1% (17,224.2 um2 with the macros, against 17,237.9 um2),
so the floorplan's utilization stays at 54.0% (run r19). No ECO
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
