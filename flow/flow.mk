# ==========================================================================
# flow.mk : synthesis, floorplan and placement targets
# ==========================================================================

# Run from the repository root, alone (make -f flow/flow.mk place) or
# included by the top Makefile. A stage runs again only when the content of
# one of its inputs has changed: each input is reduced to a hash file that
# is rewritten only when the content differs, and make compares those.

FFE_TAPS     ?= 2
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

export FLOW_BUILD FLOW_THREADS FLOW_HOME

FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_HASH    := $(FLOW_BUILD)/hash
COMMON_TCL   := flow/common.tcl flow/settings.tcl \
                constraints/bwr_func.sdc constraints/bwr_common.tcl

SHELL := /bin/bash

COMMA := ,

hashes = $(addprefix $(FLOW_HASH)/,$(addsuffix .sha,$(subst /,__,$(1))))

.PHONY: synth floorplan place check-floorplan FORCE

# --------------------------------------------------------------------------
# Hashes
# --------------------------------------------------------------------------
.SECONDEXPANSION:
$(FLOW_HASH)/%.sha: $$(subst __,/,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# DFFHQx4 is barred on make's command line because the platform's config
# overwrites DONT_USE_CELLS.
ORFS_SYNTH   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
               FFE_TAPS=$(FFE_TAPS) NUM_CORES=$(FLOW_THREADS) \
               BWR_RTL="$(abspath $(RTL_FILES))" \
               DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/bwr/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/bwr/base

$(FLOW_RESULTS)/1_synth.v: $(call hashes,$(RTL_FILES) flow/config.mk flow/synth.tcl)
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	$(ORFS_SYNTH) clean_synth > /dev/null
	$(ORFS_SYNTH) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/1_synth.log 2>&1
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	echo "STAGE HASH 1_synth netlist-sha256 $$(sha256sum $@ | cut -c1-64)" >> $(FLOW_LOGS)/1_synth.log

synth: $(FLOW_RESULTS)/1_synth.v

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# $(call stage,OUTPUT,SCRIPT,INPUT[,THREADS[,FILES]]): each stage reads its
# input from results/ and writes results/OUTPUT.odb; FILES are further
# scripts and constraints that it reads. The thread count is fixed for each
# stage, since results repeat exactly only at a fixed count.
define stage
$(FLOW_RESULTS)/$(1).odb: $(call hashes,$(2) $(5) $(COMMON_TCL) $(FLOW_RESULTS)/$(3))
	@mkdir -p $(FLOW_LOGS)
	FLOW_THREADS=$(or $(4),$(FLOW_THREADS)) $(OPENROAD) -exit -no_init -threads $(or $(4),$(FLOW_THREADS)) \
	    $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -20 $(FLOW_LOGS)/$(1).log; exit 1)
	@test -f $$@
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,1_synth.v))
$(eval $(call stage,2_2_macros,flow/macros.tcl,2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,flow/pins.tcl,2_2_macros.odb))
$(eval $(call stage,2_4_taps,flow/taps.tcl,2_3_pins.odb))
$(eval $(call stage,2_5_pdn,flow/pdn.tcl,2_4_taps.odb))
$(eval $(call stage,2_6_scan,flow/scan_swap.tcl,2_5_pdn.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,2_6_scan.odb))
$(eval $(call stage,3_2_resize,flow/resize.tcl,3_1_global_place.odb))
$(eval $(call stage,3_3_place,flow/detail_place.tcl,3_2_resize.odb))
$(eval $(call stage,4_1_scan,flow/scan_stitch.tcl,3_3_place.odb,,flow/scan_rules.tcl))
$(eval $(call stage,4_2_cts,flow/clock_tree.tcl,4_1_scan.odb,,flow/clock_settings.tcl))
$(eval $(call stage,4_3_repair,flow/cts_repair.tcl,4_2_cts.odb,$(ROUTE_THREADS)))
$(eval $(call stage,4_4_shift,flow/shift_repair.tcl,4_3_repair.odb,$(ROUTE_THREADS)))
$(eval $(call stage,5_1_grt,flow/global_route.tcl,4_4_shift.odb,$(ROUTE_THREADS)))
$(eval $(call stage,5_2_route,flow/detail_route.tcl,5_1_grt.odb,$(ROUTE_THREADS)))

# $(call eco_stage,OUTPUT,SCRIPT,INPUT,MODES[,FILES[,SWAP]]): a post-route
# ECO stage in rounds (flow/eco_stage.sh). Round 0 judges the input, and an
# input that meets MODES' targets is the output unchanged. A stage with
# SWAP then tries that same-layout script (threshold-voltage swaps, judged
# on the input's extraction) before it repairs and routes. Each round
# repairs in one session,
# routes in others, extracts results/OUTPUT.spef in a session of its own,
# since extraction drops the detailed router's patches, and judges the
# extraction in both modes; a round that misses MODES' targets but
# improves (fewer misses, or the worst slack ECO_PROGRESS_PS better) is
# followed by another from its routed result, up to ECO_ROUNDS.
ECO_ROUNDS       ?= 3
ECO_PROGRESS_PS  ?= 1.0
ECO_JUDGE_FILES  := flow/eco_stage.sh flow/eco_timing.tcl flow/eco_judge.tcl flow/eco_judge.py \
                    constraints/bwr_shift.sdc
ECO_FILES        := flow/eco.tcl flow/eco_route.tcl flow/extract.tcl $(ECO_JUDGE_FILES)
ECO_STAGE         = FLOW_BUILD=$(FLOW_BUILD) OPENROAD=$(OPENROAD) ECO_ROUNDS=$(ECO_ROUNDS) \
                    ECO_PROGRESS_PS=$(ECO_PROGRESS_PS) bash flow/eco_stage.sh
define eco_stage
$(FLOW_RESULTS)/$(1).odb $(FLOW_RESULTS)/$(1).spef &: $(call hashes,$(2) $(ECO_FILES) $(5) $(6) $(COMMON_TCL) \
        $(FLOW_RESULTS)/$(3).odb $(FLOW_RESULTS)/$(3).spef)
	@mkdir -p $(FLOW_LOGS)
	ECO_SWAP_SCRIPT=$(6) $(ECO_STAGE) $(1) $(2) $(3) $(4) $(ROUTE_THREADS)
	@test -f $(FLOW_RESULTS)/$(1).odb && test -f $(FLOW_RESULTS)/$(1).spef
endef

$(eval $(call eco_stage,5_3_eco_shift,flow/eco_shift.tcl,5_2_route,shift))
$(eval $(call eco_stage,5_4_eco_func,flow/eco_func.tcl,5_3_eco_shift,func$(COMMA)shift,,flow/eco_vt_setup.tcl))
$(eval $(call eco_stage,5_5_eco_setup,flow/eco_setup.tcl,5_4_eco_func,func$(COMMA)shift,flow/eco_setup_repair.tcl flow/spef_keep.py,flow/eco_vt_setup.tcl))

# Threshold-voltage swaps keep the layout, so 5_6_eco_vt is judged on the
# extraction of 5_5_eco_setup and has none of its own.
$(FLOW_RESULTS)/5_6_eco_vt.odb: $(call hashes,flow/eco_vt.tcl $(ECO_JUDGE_FILES) $(COMMON_TCL) \
        $(FLOW_RESULTS)/5_5_eco_setup.odb $(FLOW_RESULTS)/5_5_eco_setup.spef)
	@mkdir -p $(FLOW_LOGS)
	$(ECO_STAGE) 5_6_eco_vt flow/eco_vt.tcl 5_5_eco_setup func,shift $(ROUTE_THREADS) same-layout
	@test -f $@

$(eval $(call stage,6_final,flow/finish.tcl,5_6_eco_vt.odb,$(ROUTE_THREADS)))

# $(call extraction,STAGE): results/STAGE.spef, extracted in a session of
# its own, since extraction drops the detailed router's patches.
define extraction
$(FLOW_RESULTS)/$(1).spef: $(call hashes,flow/extract.tcl flow/settings.tcl $(FLOW_RESULTS)/$(1).odb)
	@mkdir -p $(FLOW_LOGS)
	EXTRACT_STAGE=$(1) FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) \
	    flow/extract.tcl > $(FLOW_LOGS)/$(1)_extract.log 2>&1 || (tail -20 $(FLOW_LOGS)/$(1)_extract.log; exit 1)
	@test -f $$@
endef

$(eval $(call extraction,5_2_route))

floorplan: $(FLOW_RESULTS)/2_6_scan.odb

# --------------------------------------------------------------------------
# Placed design reports
# --------------------------------------------------------------------------
$(FLOW_REPORTS)/3_place_timing.rpt: \
        $(call hashes,flow/report_timing.tcl $(COMMON_TCL) $(FLOW_RESULTS)/3_3_place.odb)
	@mkdir -p $(FLOW_REPORTS)
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report_timing.tcl \
	    > $(FLOW_LOGS)/3_place_timing.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_place_timing.log; exit 1)
	@test -f $@

# The GUI draws into an offscreen surface, so no display is needed.
$(FLOW_REPORTS)/3_place.png: \
        $(call hashes,flow/save_image.tcl flow/settings.tcl $(FLOW_RESULTS)/3_3_place.odb)
	@mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui flow/save_image.tcl \
	    > $(FLOW_LOGS)/3_place_image.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_place_image.log; exit 1)
	@test -f $@

place: $(FLOW_REPORTS)/3_place_timing.rpt $(FLOW_REPORTS)/3_place.png

# --------------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------------
# CHECK_PLACED can name the global placement, which is where CI stops.
CHECK_PLACED ?= $(FLOW_RESULTS)/3_3_place.odb

check-floorplan: $(FLOW_RESULTS)/2_6_scan.odb $(CHECK_PLACED)
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_6_scan.odb PLACED_DB=$(CHECK_PLACED) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# --------------------------------------------------------------------------
# Clock tree trial (not a stage of the flow)
# --------------------------------------------------------------------------
.PHONY: cts-trial
cts-trial: $(FLOW_RESULTS)/3_3_place.odb
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/cts_trial.tcl > $(FLOW_LOGS)/4_1_cts_trial.log 2>&1

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# ORFS streams the final DEF with the kit's cell GDS through KLayout. SLVT
# is named too, since timing repair may swap it in.
$(FLOW_RESULTS)/6_final.gds: $(call hashes,$(FLOW_RESULTS)/6_final.odb)
	@mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/orfs/logs/asap7/bwr/base $(FLOW_LOGS)
	cp $(FLOW_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS_SYNTH) ASAP7_USE_VT="LVT RVT SLVT" do-gds > $(FLOW_LOGS)/6_gds.log 2>&1 \
	    || (tail -20 $(FLOW_LOGS)/6_gds.log; exit 1)
	cp $(ORFS_RESULTS)/6_final.gds $@

.PHONY: route gds
route: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# --------------------------------------------------------------------------
# Routed design pictures
# --------------------------------------------------------------------------
$(FLOW_REPORTS)/6_final.png: \
        $(call hashes,flow/save_route_images.tcl $(COMMON_TCL) $(FLOW_RESULTS)/6_final.odb)
	@mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui flow/save_route_images.tcl \
	    > $(FLOW_LOGS)/6_images.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_images.log; exit 1)
	@test -f $@

$(FLOW_REPORTS)/5_1_congestion.png: \
        $(call hashes,flow/save_congestion_image.tcl $(COMMON_TCL) $(FLOW_RESULTS)/5_1_grt.odb)
	@mkdir -p $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -gui flow/save_congestion_image.tcl \
	    > $(FLOW_LOGS)/5_1_congestion_image.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_1_congestion_image.log; exit 1)
	@test -f $@

.PHONY: route-images
route-images: $(FLOW_REPORTS)/6_final.png $(FLOW_REPORTS)/5_1_congestion.png
