# Admiralty-BWR

Admiralty-BWR is the burst-mode baseline-wander and gain restorer for one 50G PON
OLT receive port, in ASAP7. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit
ADC samples, sets the AFE's VGA code from a preamble histogram, subtracts a
centered 512-cycle wander estimate, equalizes each sample with an FFE trained by
sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to the
FEC decoder. Fourteen 128 x 64 SRAMs hold the 256-cycle sample delay line and the
level records. The block is one flat level, `bwr`.

![placed and routed strip of run r11, each unit's flops coloured from ingress in the west to the east units](runs/img/r11_overview.png)

The design is routed to a GDS and **signed off**: run r11, made by the flow at
commit 4da55f5 from a clean checkout, ends SIGNOFF PASS in both modes at SS,
TT and FF (`signoff run --record`, figures in runs/signoff.csv). `make signoff` in a clean clone of commit cfcbbf9 (that commit adds the record figures and pictures to 4da55f5; build/ linked to the same build folder, so no stage ran again) gave SIGNOFF PASS bwr: 29 passed, with the record comparison (17 of 17 figures) passing, and then failed only on the own clock latency report, which signoff/pending lists.
Its stages up to detailed routing are those that run r10 built from an
empty build folder in a clean checkout of commit 46c84f7; no file that they
read has changed since, so `make` reused them by their content keys and ran
the post-route ECO stages, the finish, the GDS and sign-off. The project's
own clock latency report still fails (clk_ln insertion and skew, section
"What is closed and what is open"), and is listed in signoff/pending.
The sign-off of run r11 rests on run r10's stages up to detailed routing.
A rebuild of commit f32820f from an empty build folder on another machine
of the same kind did not reach GDS: it stopped after 4 h 16 min in
5_6_eco_vt with setup at -2.81 ps and hold at -100.77 ps. Two scan chains
there ended on clk_mac flops while scan_out carries a clk_ln budget in the
func mode, and the ECO stages passed their misses on. Both are fixed in the
flow, and global placement, which gave different results from the same
inputs, now repeats (runs/r12_balanced_distribution.rst).

Run r12 rebuilt the block from an empty build folder on this machine with
those fixes and a balanced clock distribution (plan section 10, commits
9f7086a to e6f1b10). At its clock stage every group lay within 6.2 ps of
the one planned latency (315 ps), with 24.9 ps of skew and the latest sink
at 330.3 ps, against run r11's serial trunk (routed: 365.3 ps, 130.9 ps).
Every stage met its targets in one pass, and global routing repaired setup
to +10.5 ps where run r11's stopped at -108.7 ps. Its sign-off failed
(SIGNOFF FAIL, 19 passed): the clock stage had named 19 cells like their
nets, so the written netlist cannot be read (gatesim, equiv, rtl,
structure, crossings, power, ir) and those nets had no parasitics, and 23
clock pins were over the 60 ps slew limit at TT. Both are fixed in the
flow (commits 1a3f87a and 48a5283; the clock stage on run r12's placement
then gives the latest sink at 330.1 ps and 24.8 ps of skew), and a rebuild
must show them. The README's figures and the run records name the commit
that made each.
Release 1.1 is commit 23673af (run r09), recorded in
runs/release-1.1.rst; release 1.0 (commit fa98adf) came from run r08, which
was not signed off. Figures below come from run r11, the last signed-off
layout, unless a row names another source.

## Targets and results

The targets of the requirements and the locked limits, against run r11:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 48 samples per cycle | 48 (bench workload run) | r11 sign-off |
| Bench runs passing | 12 of 12 | 12 of 12, and 24 of 24 gate-level runs | r11 sign-off |
| Line and branch coverage | 90% | 98.8% and 96.7% | r11 sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | r11 sign-off |
| Size | about 50,000 instances (corrected to the first synthesis, about 101,000 cells) | 100,905 synthesised, 110,951 placed standard cells at FFE_TAPS = 2 | r11 sign-off, make cell-mix |
| Synthesised cells (size check) | 150,000 (1.5 x 100,000) | 100,905 | r11 sign-off |
| Die area (frozen outline) | at most 35,028.5 um2 | 35,028.5 um2 (418.5 x 83.7 um) | r11 sign-off |
| Setup slack, both modes, SS/TT/FF | 0 ps | +22.3 ps (func SS); shift +4,818 ps | r11 sign-off |
| Hold slack, both modes, SS/TT/FF | 0 ps | +6.7 ps (shift FF, an AXI address input); func +10.1 ps (FF) | r11 sign-off |
| Slew, capacitance | Liberty's | 0 pins over; worst slew 295.4 ps (320), worst load 20.0 fF (23.04) | r11 sign-off |
| Starting utilization | 54% | 54.0% floorplan, 58.5% routed | r11, make cell-mix |
| Aspect ratio | 5:1 | 413.10 x 82.62 um core | r11 sign-off |
| SLVT share | at most 25% | 1.5% | r11, make cell-mix |
| VGA code latency | at most 12 cycles | 12 | make vga-latency (bench vectors of five runs) |
| No control output unknown after reset | none | none | make fourstate |
| Scan chains | 16 of at most 1,000 | 16 of 925 and 926, every chain shifts | r11, make scan-shift |
| clk_ln insertion | 350 ps | 365.3 ps (miss); 330.3 ps at r12's clock stage (target 325) | r11, make clock-latency; r12 4_2_cts.log |
| clk_cfg insertion | 420 ps | 333.9 ps; 323.5 ps at r12's clock stage | r11, make clock-latency; r12 4_2_cts.log |
| clk_ln skew, every sink | 80 ps | 130.9 ps (miss); 24.9 ps at r12's clock stage (target 65) | r11, make clock-latency; r12 4_2_cts.log |
| Region latency against the plan | within 25 ps of plan | -13.1 to +31.0 ps (D +31.0, cfg +26.4, ungated +30.2: miss); -0.5 to +6.2 ps of one 315 ps plan at r12's clock stage (target 10) | r11, make clock-latency; r12 4_2_cts.log |
| Port registers against the clk_ln mean | 35 ps (plan), 48 ps (sign-off) | 40.6 to 43.1 ps (plan missed); sign-off 46.0 ps passes | r11 |
| Gate enable slack, SS TT FF | not negative | setup 213.3 ps (SS), hold 112.1 ps (FF) on r12, read with the distribution ideal | r12, make clock-latency |
| Flops behind regional gates | at least 85% | 89.6% | r11, make clock-latency |
| Clock-pin slew at TT | 60 ps | 48.4 ps | r11 sign-off |
| Static IR drop | 3% per rail | 2.17% VDD, 2.77% VSS | r11 sign-off |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, after the ECO stages too; 0 of 112,084 signal nets open | r11 |
| DRC | no rule beyond a stock block's | none | r11 sign-off |
| LVS | clean | passes | r11 sign-off |
| Equivalence with synthesis | proved | proved | r11 sign-off |
| Equivalence with the RTL | proved | proved: every register, output and SRAM input | r11 sign-off |
| Power (TT, workload) | - | 170.5 mW | r11 sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the reference model, the RTL of
every unit at full size, the self-checking bench, the constraints of both
modes, a flow from RTL to GDS (synthesis that keeps register names,
floorplan, macro row, power grid, region-guided placement, scan stitching,
the balanced clock distribution with gate clones, repair at both corners
and in shift mode, global and detailed routing, four post-route ECO stages
that judge their own extraction in both modes, fillers, GDS) and the hand-off views (`make views`,
written for run r09's layout and not yet again for run r11's). In run r11
every sign-off check passes or is not applicable (SIGNOFF PASS, 28
checks): setup +22.3 ps and hold +6.7 ps over both modes and the SS, TT and
FF corners, no slew or load over Liberty's limits, static drop 2.17% and
2.77%, DRC, LVS, equivalence with synthesis and the RTL, and the clock
checks. antenna is not applicable (the kit has no antenna rules).
The own scan-shift (16 chains, every flop held), four-state, cell-mix
(SLVT 1.5%, utilization 58.5%) and VGA-latency (12 cycles) checks pass
(`make signoff` at commit cfcbbf9).

The post-route ECO stages (runs/r11_clean_checkout_signoff.rst) each repair
in one session and route in others (flow/eco_stage.sh), so that a router
stop on a pin without an access point (DRT-1231) is tried again from the
saved database in a clean session:
- 5_3_eco_shift: shift-mode hold at both corners; every signal net is
  routed again from its guides, since routing with the kept wires stopped
  in all six attempts on this layout (five times on DRT-1231, once on the
  router's connectivity check after retries in one session).
- 5_4_eco_func: functional slew, setup and hold, routed incrementally.
- 5_5_eco_setup: functional repair in rounds that give the resized cells'
  nets their extracted parasitics back (the Steiner estimate of those nets
  read +30.4 ps where extraction read -134.6 ps), a 10% load margin, and
  routing in full.
- 5_6_eco_vt: SLVT swaps of the drivers of any pin that the routing in full
  left over a slew or load limit, without routing (one driver in run r11).

Open, listed in signoff/pending with its figures and cause:
- The own clock latency report. Run r11's serial trunk missed it (clk_ln
  insertion 365.3 ps, skew 130.9 ps, three groups 26 to 31 ps over plan,
  port registers 40.6 to 43.1 ps from the mean). The balanced distribution
  of run r12 meets the plan at the clock stage (groups within 6.2 ps, skew
  24.9 ps) and misses its 325 ps clock-stage target for the latest sink by
  5.3 ps; its routed report read 19 distribution nets without parasitics,
  so the routed limits are not yet shown.

Open, not in signoff/pending:
- No layout of the current flow is signed off. Run r12's sign-off failed
  on 19 nets named like instances and 23 clock pins over the slew limit at
  TT; both are fixed in the flow and need a rebuild from an empty build
  folder (about 4 h 30 min to GDS on this machine, and sign-off).
- The ECO stages' later rounds have run only against CI's stand-in router;
  every real stage of run r12 met its targets in its first round.
- Repeatability across machines: two builds from an empty folder on this
  machine (runs r12 and r13) gave the same stage hashes from 1_synth to
  4_1_scan since the fix to global placement (scripts/stage_hashes.sh);
  another machine was not tried.
- The hand-off views (`make views`), the abstract comparison,
  doc/integration.rst and release 1.2 wait for a signed-off layout.
- Hold closed with 6.7 ps to spare in run r11 (an AXI address input in
  shift mode at FF). The stages before routing now read the ICG views
  without the when condition; they keep the platform's wire values, which
  read within 9 ps of extraction on run r11's routed database, where the
  ECO stages' factors read 215 ps worse.
- The detailed router stops on pins without an access point when it keeps
  the wires of untouched nets (DRT-1231: six routings of run r10's layout
  stopped so); why was not found. The shift and setup ECO stages route in
  full, which costs about 40 minutes a stage.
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

## Surviving mutants

Three mutants of the standard draw survive the bench, 1 of 30 in all logic
and 2 of 20 in control logic (sign-off's mutants check on the bench of this
commit). Each is listed with the reason found for it, and none is excluded
from the check.

| Mutant | Reason |
|---|---|
| histogram count bit 6 of bin 22 stuck at 0 | The count of bins 0 to 22 then reads low, which can only move the selected bin from 22 to 23. DB2 gives 54 for both, so the VGA code and the trim do not change. |
| gain result pipeline not cleared by rst_ln_n | The 12-stage result pipeline keeps shifting while the reset holds gate A open, so a reset of the 32-cycle minimum empties it before vga_code leaves 32. The ln_reset run resets 7 cycles into the pipeline, and a trial with the reset started in each cycle from 4 before to 13 after the window's last sample (less the two that the model refuses) gave the same outputs. |
| region B drain constant bit 3 inverted | The drain grows from 320 to 328 cycles and gate B stays open longer. Region B holds no state that needs a clock once its pipeline is empty, so only power changes. The windows run arms a burst in the cycle in which the drain runs out, and a trial with arms in every second cycle from 11 before to 10 after that cycle gave the same outputs. |

Three more that run r07 left are now caught by the following runs:

| Mutant | Caught by |
|---|---|
| spacing counter bit 2 inverted | guards run, two bursts at the minimum spacing of 8 cycles |
| STATUS_DROP carry flag inverted | fifo_full run, status FIFO overflow in three episodes |
| status trim load condition inverted | gainstep run, a burst shorter than its histogram window, with a trim unlike the burst before |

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
| `make route` | scan stitching, clock trunk, repair, global and detailed routing, three post-route ECO stages on the extracted layout (shift-mode hold, routed again in full; functional slew, setup and hold; functional slew, setup and hold on restored extracted parasitics), each repaired in one session and routed in others with a retry after a router stop on a pin without access point (flow/eco_stage.sh), fillers |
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
