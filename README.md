# Admiralty-BWR

Admiralty-BWR is the burst-mode baseline-wander and gain restorer for one 50G PON
OLT receive port, in ASAP7. Each clk_ln cycle (1036.8 MHz) it takes 48 six-bit
ADC samples, sets the AFE's VGA code from a preamble histogram, subtracts a
centered 512-cycle wander estimate, equalizes each sample with an FFE trained by
sign-data LMS, and sends 48 hard decisions and 48 three-bit soft values to the
FEC decoder. Fourteen 128 x 64 SRAMs hold the 256-cycle sample delay line and the
level records. The block is one flat level, `bwr`.

![placed strip, run r04](runs/img/r04_place.png)

The design is placed, not routed, and **not signed off**. Figures below come
from commit bb87dfa (run r04) unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 48 samples per cycle | 48 (bench workload run) | signoff bench, bb87dfa |
| Bench runs passing | 12 of 12 | 12 of 12 | signoff bench, bb87dfa |
| Line and branch coverage | 90% | passes (signoff coverage) | signoff coverage, bb87dfa |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 15 of 20 | signoff mutants, this commit |
| Placed instances | about 50,000 | 101,779 at FFE_TAPS = 2 | r04 |
| Synthesised cells (size check) | 150,000 (1.5 x 100,000) | 100,955 | r01 |
| Setup WNS at SS, placed, ideal clocks | -48 ps or better | +18.9 ps, TNS 0 | r04 |
| Starting utilization | 54% | 54.0% floorplan, 54.5% placed | r04 |
| Aspect ratio | 5:1 | 413.10 x 82.62 um core | r04 |
| SLVT share | at most 25% | 0.0% | r04 |
| VGA code latency | at most 12 cycles | 12 (bench assertion) | signoff bench, bb87dfa |
| No control output unknown after reset | none | none (make fourstate) | bb87dfa |
| clk_ln insertion | 350 ps | trunk not built; 890 ps with the stock tree | r05 trial |
| clk_cfg insertion | 420 ps | trunk not built; 1,508 ps with the stock tree | r05 trial |
| clk_ln skew | 80 ps | trunk not built; 367 ps with the stock tree | r05 trial |
| Region latency against the trunk plan | within 25 ps | not built | - |
| Flops behind regional gates | at least 85% | not measured | - |
| Setup and hold, every mode and corner | 0 ps | not run (no routed layout) | - |
| Static IR drop | 3% per rail | not run | - |
| DRC, LVS | clean | not run (no GDS) | - |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/design_review.rst,
doc/integration.rst), the reference model, the RTL of every unit at full size,
the self-checking bench (all 12 runs pass), the constraints of both modes, and
the flow through detailed placement with timing met at SS before the clock tree.
`signoff run --early` passes on the placed database.

Open, each listed in signoff/pending:
- The clock trunk and regional trees, scan stitching, routing, GDS and every
  check that needs them. No whole sign-off run has been made. A trial with
  the stock tree builder (r05) gives 890 ps of clk_ln and 1.5 ns of clk_cfg
  latency, which is why the block needs its own trunk.
- The design is twice the planned instance count (run r01 says where). FFE_TAPS
  is 2, the accepted value nearest the planned size.

## Surviving mutants

Six mutants of the standard draw survive the bench. Each is listed with the
reason found for it; none is excluded from the check.

| Mutant | Reason |
|---|---|
| histogram count bit 6 of bin 22 stuck at 0 | moves the selected bin only from 22 to 23, which have the same DB2 entry, so the VGA code and trim do not change |
| spacing counter bit 2 inverted | lets a burst start 4 cycles after the previous one; the model refuses stimulus that close to a head change, so no run reaches it |
| gain result pipeline not cleared by rst_ln_n | the pipeline empties inside the 32-cycle minimum reset while vga_code is held; a short reset would show it, and no run applies one |
| STATUS_DROP carry flag inverted | no status word is dropped in any run, since the MAC side reads every cycle |
| region B drain constant bit 3 inverted | lengthens the drain from 320 to 328 cycles, which changes power only |
| status trim load condition inverted | the right value is reloaded before the push in every run; a burst ending right after its gain result would show it |

## Build and test

Tools that the project needs: `signoff` (the sign-off command of this machine),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | the test command: vector check, bench, coverage and mutants through signoff, synthesis to global placement, `signoff run --early`, floorplan check |
| `make bench` | the bench through signoff |
| `make cases` | regenerates tests/cases from the model |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with the timing report and picture |
| `make check-floorplan` | floorplan and scan targets on a placed database |
| `make fourstate` | four-state reset check in Icarus |
| `make signoff` | the whole sign-off run (fails until the layout is routed) |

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
| scripts/ | floorplan check |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, review, integration notes |
| runs/ | run table and records |
