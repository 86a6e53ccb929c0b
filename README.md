# Admiralty-BWR

Admiralty-BWR is the burst-mode baseline-wander and gain restorer for one 50G PON
OLT receive port, in ASAP7. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit
ADC samples, sets the AFE's VGA code from a preamble histogram, subtracts a
centered 512-cycle wander estimate, equalizes each sample with an FFE trained by
sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to the
FEC decoder. Fourteen 128 x 64 SRAMs hold the 256-cycle sample delay line and the
level records. The block is one flat level, `bwr`.

![placed and routed strip of run r09, each unit's flops coloured from ingress in the west to the east units](runs/img/r09_overview.png)

The design is routed to a GDS and **signed off**: the sign-off run of run r09
ends SIGNOFF PASS in both modes at SS, TT and FF. The project's own clock
latency report still fails (clk_ln insertion and skew, section "What is
closed and what is open"), and is listed in signoff/pending. Release 1.1 is
commit 23673af (tag v1.1), recorded in runs/release-1.1.rst; release 1.0 (commit fa98adf)
came from run r08, which was not signed off. Figures below come from run
r09, made by the flow at commit 0f1907a and judged by `signoff run --record`
(runs/signoff.csv), unless a row names another source. Run r09 began from
run r08's build folder; the whole flow run again from a clean checkout (run
r10) gave a different layout and stopped in its shift-mode ECO stage, so a
clean-checkout SIGNOFF PASS is still open.

## Targets and results

The targets of the requirements and the locked limits, against run r09:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 48 samples per cycle | 48 (bench workload run) | r09 sign-off |
| Bench runs passing | 12 of 12 | 12 of 12, and 24 of 24 gate-level runs | r09 sign-off |
| Line and branch coverage | 90% | 98.8% and 96.7% | r09 sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 18 of 20 | r09 sign-off |
| Size | about 50,000 instances (corrected to the first synthesis, about 101,000 cells) | 100,905 synthesised, 111,433 placed standard cells at FFE_TAPS = 2 | r09 sign-off, make cell-mix |
| Synthesised cells (size check) | 150,000 (1.5 x 100,000) | 100,905 | r09 sign-off |
| Die area (frozen outline) | at most 35,028.5 um2 | 35,028.5 um2 (418.5 x 83.7 um) | r09 sign-off |
| Setup slack, both modes, SS/TT/FF | 0 ps | +2.9 ps (func SS); shift +4,809 ps | r09 sign-off |
| Hold slack, both modes, SS/TT/FF | 0 ps | +2.8 ps (func and shift FF, an SRAM write-data input) | r09 sign-off |
| Slew, capacitance | Liberty's | 0 pins over; worst slew 294.5 ps (320), worst load 19.5 fF (23.04) | r09 sign-off |
| Starting utilization | 54% | 54.0% floorplan, 58.6% routed | r09, make cell-mix |
| Aspect ratio | 5:1 | 413.10 x 82.62 um core | r09 sign-off |
| SLVT share | at most 25% | 1.6% | r09, make cell-mix |
| VGA code latency | at most 12 cycles | 12 | make vga-latency (bench vectors of five runs) |
| No control output unknown after reset | none | none | make fourstate |
| Scan chains | 16 of at most 1,000 | 16 of 925 and 926, every chain shifts | r09, make scan-shift |
| clk_ln insertion | 350 ps | 361.5 ps (miss) | r09, make clock-latency |
| clk_cfg insertion | 420 ps | 331.4 ps | r09, make clock-latency |
| clk_ln skew, every sink | 80 ps | 126.5 ps (miss) | r09, make clock-latency |
| Region latency against the trunk plan | within 25 ps of plan | -12.5 to +26.1 ps (D +26.1, ungated +25.9: miss) | r09, make clock-latency |
| Port registers against the clk_ln mean | 35 ps (plan), 48 ps (sign-off) | 39.1 to 42.7 ps (plan missed); sign-off 44.8 ps passes | r09 |
| Flops behind regional gates | at least 85% | 89.6% | r09, make clock-latency |
| Clock-pin slew at TT | 60 ps | 43.1 ps | r09 sign-off |
| Static IR drop | 3% per rail | 2.17% VDD, 2.72% VSS | r09 sign-off |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, after the ECO stages too | r09 |
| DRC | no rule beyond a stock block's | none | r09 sign-off |
| LVS | clean | passes | r09 sign-off |
| Equivalence with synthesis | proved | proved | r09 sign-off |
| Equivalence with the RTL | proved | proved: every register, output and SRAM input | r09 sign-off |
| Power (TT, workload) | - | 170.7 mW, of which 102.3 mW in the SRAM views | r09 sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst,
doc/design_review.rst, doc/integration.rst), the reference model, the RTL of
every unit at full size, the self-checking bench, the constraints of both
modes, a flow from RTL to GDS (synthesis that keeps register names,
floorplan, macro row, power grid, region-guided placement, scan stitching,
the project's own clock trunk with gate clones, repair at both corners and
in shift mode, global and detailed routing, post-route ECO stages on the
extracted layout in both modes, fillers, GDS) and the hand-off views (`make
views`). In run r09 every sign-off check passes or is not applicable
(SIGNOFF PASS): setup +2.9 ps and hold +2.8 ps over both modes and the SS,
TT and FF corners, no slew or load over Liberty's limits, static drop 2.17%
and 2.72%, DRC, LVS, equivalence with synthesis and the RTL, and the clock
checks. antenna is not applicable (the kit has no antenna rules). The own
scan-shift, four-state, cell-mix and VGA-latency checks pass.

Open, listed in signoff/pending with its figures and cause:
- The own clock latency report: clk_ln insertion 361.5 ps (limit 350), skew
  126.5 ps over every sink (limit 80), regions D and ungated 26.1 and 25.9 ps
  over their plans (window 25), and the port registers 39 to 43 ps from the
  mean (plan 35; sign-off's 48 ps check passes at 44.8 ps). Three trunk
  designs (runs r06, r07 and r08, whose tree run r09 keeps) have missed it;
  each region tree spreads its sinks over 40 to 70 ps.
- Setup and hold close with under 3 ps to spare. The flow's stages before
  routing time the ICG cells with a when condition that hides the gated
  registers in shift mode, and the signal wires with the platform's values,
  which read setup about 45 ps better than extraction; the ECO stages close
  that gap on this layout (runs/r09_post_route_eco.rst).
- The design is twice the first instance estimate; the specification
  (section 9.1.1) corrects the planned size to the first synthesis.
- `make signoff` from a clean checkout has not given SIGNOFF PASS. Run r09
  reused run r08's stages up to detailed routing from its build folder.
  Run r10 (runs/r10_clean_rebuild.rst) ran the whole flow from a clean
  checkout of commit 46c84f7 with an empty build folder: its stages up to
  detailed routing gave other results than run r08's (5,140 hold buffers at
  the clock stage against 5,599), and its shift-mode ECO stopped in
  detailed routing on pins without an access point (DRT-1231). Run r11
  (runs/r11_clean_checkout_signoff.rst) takes run r10's layout on through
  ECO stages that repair in one session and route in others
  (flow/eco_stage.sh): the shift-mode stage routes every signal net again
  from its guides, since routing with the kept wires stopped in each of its
  six attempts, and a third stage (5_5_eco_setup) repairs setup on
  extracted parasitics, since the functional stage's repair read +30.4 ps
  where extraction read -134.6 ps. Its try t4 (commit cd47849) passed every
  sign-off check but one pin over its load limit at the fast corner
  (_109322_/Y 23.38 fF, limit 23.04); setup +26.9 ps, hold +6.8 ps, no pin
  over the slew limit, IR 2.17% and 2.77%. Try t5 (commit 5473f64), with a
  load margin in the repair, had not ended when this was written. The
  sign-off figures above remain run r09's.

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
