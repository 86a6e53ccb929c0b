# Admiralty-BWR

Admiralty-BWR is the burst-mode baseline-wander and gain restorer for one 50G PON
OLT receive port, in ASAP7. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit
ADC samples, sets the AFE's VGA code from a preamble histogram, subtracts a
centered 512-cycle wander estimate, equalizes each sample with an FFE trained by
sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to the
FEC decoder. Fourteen 128 x 64 SRAMs hold the 256-cycle sample delay line and the
level records. The block is one flat level, `bwr`.

![routed strip, run r07](runs/img/r07_final.png)

The design is routed to a GDS and has had two whole sign-off runs (r06 and
r07). It is **not signed off**. Figures below come from run r07, made by the
flow at commit ddcdd8c (sign-off figures recorded in runs/signoff.csv), unless
a row names another source.

## RTL freeze

The RTL is frozen at commit b014eb0: rtl/ and macros/ are unchanged since
commit bb87dfa, and runs r06 and r07 call for no RTL change (their misses lie in the
clock tree, the power grid and the flow). Coverage stands at 98.8% of lines
and 96.7% of branches (limit 90%). The frozen outline is a die of 418.5 x
83.7 um around a core of 413.10 x 82.62 um (5:1, 54% starting utilization).
After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 48 samples per cycle | 48 (bench workload run) | r07 sign-off |
| Bench runs passing | 12 of 12 | 12 of 12, and 24 of 24 gate-level runs | r07 sign-off |
| Line and branch coverage | 90% | 98.8% and 96.7% | r07 sign-off |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 15 of 20 | r07 sign-off |
| Placed instances | about 50,000 | 117,513 standard cells at FFE_TAPS = 2 | r07 sign-off |
| Synthesised cells (size check) | 150,000 (1.5 x 100,000) | 100,957 | r07 sign-off |
| Setup slack, both modes, SS/TT/FF | 0 ps | +52.8 ps (func SS), +182 ps (shift SS) | r07 sign-off |
| Hold slack, both modes, SS/TT/FF | 0 ps | -16.6 ps (shift FF, 57 port paths), -1.0 ps (func FF, 1 port path) | r07 sign-off |
| Slew, capacitance | Liberty's | 4 pins over 320 ps, worst 328.6 ps | r07 sign-off |
| Starting utilization | 54% | 54.0% floorplan, 59.1% routed | r07 sign-off |
| Aspect ratio | 5:1 | 413.10 x 82.62 um core | r07 sign-off |
| SLVT share | at most 25% | 0.8% | r07, make cell-mix |
| VGA code latency | at most 12 cycles | 12 in 29 bursts | make vga-latency |
| No control output unknown after reset | none | none | make fourstate |
| Scan chains | 16 of at most 1,000 | 16 of 924 and 925, every chain shifts | r07, make scan-shift |
| clk_ln insertion | 350 ps | 446.5 ps | r07, make clock-latency |
| clk_cfg insertion | 420 ps | 393.4 ps | r07, make clock-latency |
| clk_ln skew, every sink | 80 ps | 111.2 ps | r07, make clock-latency |
| Region latency against the trunk plan | within 25 ps of 310 ps | 373 to 399 ps | r07, make clock-latency |
| Flops behind regional gates | at least 85% | 89.6% | r07, make clock-latency |
| Clock-pin slew at TT | 60 ps | 56.6 ps | r07 sign-off |
| Regional gate enables (DR-7) | 0 ps | setup +221.5 ps, hold +122.1 ps | r06, sign-off parasitics |
| Static IR drop | 3% per rail | 12.2% VDD, 18.8% VSS | r07 sign-off |
| Routing | no overflow, no violation | 0 overflow, 0 router violations | r07 |
| DRC | no rule beyond a stock block's | none | r07 sign-off |
| LVS | clean | passes (metal traced to cell pins) | r07 sign-off |
| Equivalence with synthesis | proved | proved | r07 sign-off |
| Equivalence with the RTL | proved | 1,995 registers and 4 outputs differ, 1,760 unmatched | r07 sign-off |
| Power (TT, workload) | - | 170.6 mW, of which 102.3 mW in the SRAM views | r07 sign-off |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst,
doc/integration.rst), the reference model, the RTL of every unit at full size,
the self-checking bench, the constraints of both modes, and a flow from RTL to
GDS: synthesis, floorplan, macro row, power grid, placement, scan stitching,
the project's own clock trunk, repair at both corners, global and detailed
routing, fillers and GDS. In run r07, 21 sign-off checks pass: lock, design,
bench, coverage, mutants, gatesim, equiv, structure, crossings, size,
placement, macros, grid, routing, power, lvs, corners, parasitics,
constrained, exceptions and goals. drc, clocks and sdc pass every item, and
failed only on pending rows left from r06, which are now removed. antenna is
not applicable (the kit has no antenna rules).

Open, each listed in signoff/pending with its figure:
- Clock trunk: clk_ln insertion 446.5 ps, skew 111.2 ps and every group
  63 to 89 ps above the 310 ps plan (make clock-latency). The trunk's
  segments and the spread region trees cost more than planned.
- Static IR drop from a single bump row: 12.2% and 18.8% against 3%.
- Equivalence with the RTL, where synthesis left arrays as unnamed flops,
  so 1,760 RTL registers have no partner. The same netlist passes all 24
  gate-level bench runs and is proved equal to the synthesised netlist.
- Hold on 58 port paths (up to 16.6 ps) and 4 pins over the slew limit.
- The design is twice the planned instance count (run r01 says where).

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
| `make ci` | the test command: vector check, bench, coverage and mutants through signoff, synthesis to global placement, `signoff run --early`, floorplan check |
| `make bench` | the bench through signoff |
| `make cases` | regenerates tests/cases from the model |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with the timing report and picture |
| `make route` | scan stitching, clock trunk, repair, global and detailed routing, fillers |
| `make gds` | the GDS of the routed database |
| `make own-checks` | scan shift, four-state, clock latency, cell mix and VGA latency checks |
| `make check-floorplan` | floorplan and scan targets on a placed database |
| `make fourstate` | four-state reset check in Icarus |
| `make signoff` | the flow to GDS, the whole sign-off run and every own check; fails if any of them fails |

In shift mode the functional ports carry the scan budget (3 ns), which
signoff/bwr.toml states, since the locked limits give them budgets in the
functional mode only.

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
| scripts/ | floorplan check, scan shift simulation, clock latency report, cell mix, VGA latency |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, review, integration notes |
| runs/ | run table and records |
