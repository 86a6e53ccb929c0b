# ==========================================================================
# Makefile : build, test and sign-off targets of bwr
# ==========================================================================

SHELL       := /bin/bash
SIGNOFF     ?= signoff
CONFIG      := signoff/bwr.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci cases cases-check eco-stage-test scan-rules-test bench function early signoff fourstate constraint-matches \
        own-checks clock-latency cell-mix vga-latency scan-shift scan-shift-negative

all: place

include flow/flow.mk
include flow/views.mk

# --------------------------------------------------------------------------
# Test vectors
# --------------------------------------------------------------------------
cases:
	python3 tests/gen_cases.py

cases-check:
	python3 tests/gen_cases.py --check

# --------------------------------------------------------------------------
# Function: bench, coverage and mutants through sign-off
# --------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# --------------------------------------------------------------------------
# Constraints and taps on the placed database
# --------------------------------------------------------------------------
early: $(FLOW_RESULTS)/3_1_global_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_1_global_place.odb --out $(SIGNOFF_OUT)/early

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci: cases-check eco-stage-test scan-rules-test function early constraint-matches
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(FLOW_RESULTS)/3_1_global_place.odb

# The ECO stage driver against a stand-in openroad: a routing stop on a pin
# without access point is tried again, a judged miss is repaired in another
# round while it improves, and a miss that stays, or a judge report that
# cannot be read, fails the stage.
eco-stage-test:
	bash tests/eco_stage_test.sh

# The scan chain-end rule of the stitch stage on good and bad chain orders.
scan-rules-test:
	tclsh tests/scan_rules_test.tcl

# A constraint whose object matches nothing is only a warning in the tools,
# so the stage logs are searched for it.
constraint-matches: $(FLOW_RESULTS)/3_1_global_place.odb
	@! grep -H -E '\[WARNING (STA|ORD)-[0-9]+\] .* not found' $(FLOW_LOGS)/*.log
	@echo "no constraint matches nothing"

# --------------------------------------------------------------------------
# Whole sign-off
# --------------------------------------------------------------------------
# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := scan-shift fourstate clock-latency cell-mix vga-latency

signoff: $(FLOW_RESULTS)/6_final.gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/bwr || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# --------------------------------------------------------------------------
# Clock tree, cell mix and VGA latency
# --------------------------------------------------------------------------
# The script runs one openroad session for each corner, one after another.
clock-latency: $(FLOW_RESULTS)/6_final.odb
	OPENROAD=$(OPENROAD) LATENCY_THREADS=4 tclsh scripts/clock_latency.tcl \
	    > $(FLOW_LOGS)/clock_latency.log 2>&1; status=$$?; \
	    grep -v '^\[' $(FLOW_LOGS)/clock_latency.log | tail -40; exit $$status

cell-mix: $(FLOW_RESULTS)/6_final.odb
	$(OPENROAD) -exit -no_init scripts/cell_mix.tcl > $(FLOW_LOGS)/cell_mix.log 2>&1; status=$$?; \
	    grep -v '^\[' $(FLOW_LOGS)/cell_mix.log | tail -12; exit $$status

vga-latency:
	python3 scripts/vga_latency.py

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------
NETLIST       ?= $(FLOW_RESULTS)/6_final.v
CHAINS        ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_SIM      ?= verilator
SCAN_DIR      := build/scan_shift
SCAN_NEGATIVE := $(SCAN_DIR)/negative

scan-shift: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(SCAN_DIR)
	set -o pipefail; python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) \
	    --out $(SCAN_DIR) --simulator $(SCAN_SIM) | tee $(SCAN_DIR)/scan_shift.log

# Flops 400 and 401 of chain 3 trade places in a copy of the chain file.
# The netlist is the same, so chain 3 alone must fail, on its flop peeks.
scan-shift-negative:
	@mkdir -p $(SCAN_NEGATIVE)
	awk '/^chain/ {chain = $$2} \
	     /^flop/ && chain == 3 {count++; if (count == 400) {held = $$0; next}; if (count == 401) {print; print held; next}} \
	     {print}' $(CHAINS) > $(SCAN_NEGATIVE)/scan_chains.txt
	! python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_NEGATIVE)/scan_chains.txt \
	    --out $(SCAN_NEGATIVE) --simulator $(SCAN_SIM) > $(SCAN_NEGATIVE)/scan_shift.log
	tail -n 1 $(SCAN_NEGATIVE)/scan_shift.log | grep -qx "SCAN SHIFT FAIL"
	grep -q "^chain  3 .* FAIL  first flop miss at 399 " $(SCAN_NEGATIVE)/scan_shift.log
	test $$(grep -c "^chain .* PASS$$" $(SCAN_NEGATIVE)/scan_shift.log) -eq 15
	@echo "swapped flops rejected"

# --------------------------------------------------------------------------
# Four-state reset check (Icarus)
# --------------------------------------------------------------------------
FOURSTATE_DIR := build/fourstate

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -o $(FOURSTATE_DIR)/fourstate.vvp -s bwr_fourstate_tb \
	    tb/fourstate/bwr_fourstate_tb.sv tb/fourstate/kit_cells.v $(sort $(wildcard rtl/*.sv)) \
	    macros/fakeregfile_128x64.v 2> $(FOURSTATE_DIR)/compile.log
	vvp -n $(FOURSTATE_DIR)/fourstate.vvp | tee $(FOURSTATE_DIR)/run.log
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/run.log
