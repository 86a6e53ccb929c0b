# ==========================================================================
# views.mk : hand-off views of the routed block
# ==========================================================================

# Included after flow/flow.mk, whose variables it uses. Each session takes
# VIEWS_THREADS threads, and the sessions run one after another unless make
# gets -j.

VIEWS_DIR     ?= build/views
VIEWS_WORK    ?= build/views_work
VIEWS_THREADS ?= 4
VIEWS_DB      := $(FLOW_RESULTS)/6_final.odb
VIEWS_HASH    := $(VIEWS_WORK)/hash
VIEWS_CORNERS := SS TT FF

# One path of each interface, and adc_data[268], the port path with the
# least hold slack in run r07.
VIEWS_SAMPLES := adc_data[0] adc_data[268] adc_data[287] cfg_sync vga_code[0] \
                 fec_hard[0] fec_soft[143] mac_desc_data[0] mac_status_data[0] \
                 axi_wdata[0] axi_rdata[0]

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
            FLOW_THREADS=$(VIEWS_THREADS) VIEWS_SAMPLES="$(VIEWS_SAMPLES)"
VIEWS_TCL = $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_STA = sta -exit -no_init -threads $(VIEWS_THREADS)

# The view scripts read flow/settings.tcl only for the platform's path and
# the SRAM's name, and a new SRAM also changes the database, so that file is
# left out of their inputs.
views_hashes = $(addprefix $(VIEWS_HASH)/,$(addsuffix .sha,$(subst /,__,$(1))))
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

VIEWS_FILES := $(VIEWS_DIR)/bwr.gds $(VIEWS_DIR)/bwr.lef $(VIEWS_DIR)/bwr.v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bwr_$(corner).spef) \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/bwr_func_$(corner).lib) \
               $(VIEWS_DIR)/bwr_func.sdc $(VIEWS_DIR)/bwr_shift.sdc \
               $(VIEWS_DIR)/clock_latency.rpt $(VIEWS_DIR)/abstract_compare.rpt

.PHONY: views
views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES))

# --------------------------------------------------------------------------
# Hashes
# --------------------------------------------------------------------------
.SECONDEXPANSION:
$(VIEWS_HASH)/%.sha: $$(subst __,/,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
$(VIEWS_DIR)/bwr.gds: $(call views_hashes,$(FLOW_RESULTS)/6_final.gds)
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.gds $@

# --------------------------------------------------------------------------
# Netlist, LEF abstract and SPEF
# --------------------------------------------------------------------------
$(VIEWS_WORK)/layout.done: $(call views_hashes,flow/views_layout.tcl $(VIEWS_DB))
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) $(VIEWS_TCL) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/layout.log; exit 1)
	touch $@

$(VIEWS_DIR)/bwr.lef $(VIEWS_DIR)/bwr.v: $(VIEWS_WORK)/layout.done
	@test -f $@

$(VIEWS_DIR)/bwr_%.spef: $(VIEWS_WORK)/layout.done
	@test -f $@

# --------------------------------------------------------------------------
# Timing abstract, one corner a session
# --------------------------------------------------------------------------
VIEWS_TIMING_INPUTS = flow/views_timing.tcl constraints/bwr_common.tcl

$(VIEWS_DIR)/bwr_func_%.lib: $(VIEWS_WORK)/layout.done \
        $(call views_hashes,$(VIEWS_TIMING_INPUTS) constraints/bwr_func.sdc)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_TASK=model \
	    $(VIEWS_TCL) flow/views_timing.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/model_$*.log; exit 1)
	@test -f $@

# --------------------------------------------------------------------------
# Port constraints and arrivals, by mode and corner
# --------------------------------------------------------------------------
# ports_MODE_CORNER.tcl holds the SDC's port commands and the reference
# arrivals. The func sessions also write flat_CORNER.tsv, the sample paths
# on the full layout.
$(VIEWS_WORK)/ports_%.tcl: $(VIEWS_WORK)/layout.done \
        $$(call views_hashes,$(VIEWS_TIMING_INPUTS) constraints/bwr_$$(call views_mode,$$*).sdc)
	$(VIEWS_ENV) VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) VIEWS_TASK=ports \
	    $(VIEWS_TCL) flow/views_timing.tcl > $(VIEWS_WORK)/ports_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/ports_$*.log; exit 1)
	@test -f $@

$(VIEWS_WORK)/flat_%.tsv: $(VIEWS_WORK)/ports_func_%.tcl
	@test -f $@

.PRECIOUS: $(VIEWS_WORK)/ports_%.tcl $(VIEWS_WORK)/flat_%.tsv $(VIEWS_WORK)/compare_%.sdc \
           $(VIEWS_WORK)/compare_%.tsv

# --------------------------------------------------------------------------
# SDC for the top
# --------------------------------------------------------------------------
# Setup budgets take the slow corner's arrivals and hold budgets the fast
# corner's, where each check binds.
$(VIEWS_DIR)/bwr_%.sdc: $(VIEWS_WORK)/ports_%_SS.tcl $(VIEWS_WORK)/ports_%_FF.tcl \
        $(call views_hashes,flow/views_sdc.tcl)
	tclsh flow/views_sdc.tcl $* $(VIEWS_WORK)/ports_$*_SS.tcl $(VIEWS_WORK)/ports_$*_FF.tcl $@

# --------------------------------------------------------------------------
# Clock latency report
# --------------------------------------------------------------------------
# The report is a hand-off view whether or not the tree meets its limits,
# so only a report that ends in a verdict is taken.
VIEWS_LATENCY ?= scripts/clock_latency.tcl

$(VIEWS_DIR)/clock_latency.rpt: $(call views_hashes,$(VIEWS_LATENCY) scripts/clock_latency_corner.tcl \
        flow/common.tcl flow/extract.tcl flow/clock_settings.tcl \
        constraints/bwr_func.sdc constraints/bwr_common.tcl $(VIEWS_DB))
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/clock_latency.rpt
	FLOW_BUILD=$(VIEWS_WORK) LATENCY_THREADS=$(VIEWS_THREADS) LATENCY_DB=$(VIEWS_DB) \
	    LATENCY_REPORT=$(VIEWS_WORK)/clock_latency.rpt LATENCY_HEADS=$(FLOW_REPORTS)/4_2_clock_heads.txt \
	    OPENROAD=$(OPENROAD) tclsh $(VIEWS_LATENCY) > $(VIEWS_WORK)/clock_latency.log 2>&1; true
	tail -n 1 $(VIEWS_WORK)/clock_latency.rpt | grep -qE '^CLOCK LATENCY (PASS|FAIL)$$'
	cp $(VIEWS_WORK)/clock_latency.rpt $@

# --------------------------------------------------------------------------
# Abstract against the full layout
# --------------------------------------------------------------------------
$(VIEWS_WORK)/compare_%.sdc: $(VIEWS_WORK)/ports_func_%.tcl $(call views_hashes,flow/views_sdc.tcl)
	tclsh flow/views_sdc.tcl func $< $< $@ derates

$(VIEWS_WORK)/compare_%.tsv: $(VIEWS_DIR)/bwr_func_%.lib $(VIEWS_WORK)/compare_%.sdc \
        $(VIEWS_WORK)/flat_%.tsv $(VIEWS_DIR)/bwr.v $(call views_hashes,scripts/abstract_compare.tcl)
	VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	    $(VIEWS_STA) scripts/abstract_compare.tcl > $(VIEWS_WORK)/compare_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/compare_$*.log; exit 1)
	@test -f $@

$(VIEWS_DIR)/abstract_compare.rpt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/compare_$(corner).tsv)
	@{ echo "Port path slack, full layout against the abstract (ps)"; \
	   printf "  %-18s %-5s %-6s %8s %9s %7s\n" port check corner layout abstract diff; \
	   cat $^ | awk -F'\t' '{ printf "  %-18s %-5s %-6s %8s %9s %7s\n", $$1, $$2, $$3, $$4, $$5, $$6 }'; \
	 } > $@
	@cat $@

# --------------------------------------------------------------------------
# Abstract of a bad database
# --------------------------------------------------------------------------
# adc_data[0] moves to the north edge in a copy of the database, and the
# abstract must refuse it.
VIEWS_NEGATIVE := $(VIEWS_WORK)/negative

.PHONY: views-negative
views-negative: $(VIEWS_DB)
	@mkdir -p $(VIEWS_NEGATIVE)
	VIEWS_DB=$(VIEWS_DB) NEGATIVE_DB=$(VIEWS_NEGATIVE)/north_pin.odb \
	    $(VIEWS_TCL) scripts/views_negative.tcl > $(VIEWS_NEGATIVE)/database.log 2>&1
	! VIEWS_DB=$(VIEWS_NEGATIVE)/north_pin.odb VIEWS_DIR=$(VIEWS_NEGATIVE) VIEWS_WORK=$(VIEWS_NEGATIVE) \
	    FLOW_THREADS=$(VIEWS_THREADS) $(VIEWS_TCL) flow/views_layout.tcl > $(VIEWS_NEGATIVE)/layout.log 2>&1
	grep -q 'FLW-0062\] pin adc_data\[0\] on M[46] at ([0-9.]*, 83\.[0-9]*) is not on the west or east edge' \
	    $(VIEWS_NEGATIVE)/layout.log
	@echo "pin on the north edge refused"
