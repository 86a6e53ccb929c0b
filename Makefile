# ==========================================================================
# Makefile : build, test and sign-off targets of bwr
# ==========================================================================

SHELL       := /bin/bash
SIGNOFF     ?= signoff
CONFIG      := signoff/bwr.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci cases cases-check bench function early signoff fourstate constraint-matches

all: place

include flow/flow.mk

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
ci: cases-check function early constraint-matches
	$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(FLOW_RESULTS)/3_1_global_place.odb

# A constraint whose object matches nothing is only a warning in the tools,
# so the stage logs are searched for it.
constraint-matches: $(FLOW_RESULTS)/3_1_global_place.odb
	@! grep -H -E '\[WARNING (STA|ORD)-[0-9]+\] .* not found' $(FLOW_LOGS)/*.log
	@echo "no constraint matches nothing"

# --------------------------------------------------------------------------
# Whole sign-off
# --------------------------------------------------------------------------
signoff:
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/bwr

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
