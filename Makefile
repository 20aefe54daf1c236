FLOW_BUILD := build/flow
EQUIV_NETLIST := $(FLOW_BUILD)/place.v
PATCHED_SRC := build/src

include tools/tools.mk
include tools/checks.mk
include tools/bist_checks.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FUNC_SDC := constraints/func.sdc
CAPTURE_SDC := constraints/capture.sdc
CHECK_DEF ?= $(FLOW_BUILD)/place.def
export FLOW_BUILD FUNC_SDC CAPTURE_SDC
export NETLIST := $(SYNTH_NETLIST)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pins_release_1_2.tsv flow/scan_swap.tcl flow/grid.tcl
PLACE_INPUTS := $(FLOW_BUILD)/floorplan.def flow/setup.tcl flow/place.tcl flow/pins.tcl flow/pins_release_1_2.tsv flow/tie_share.tcl \
  flow/scan_stitch.tcl flow/spares.tcl flow/reset_tree.tcl $(sort $(wildcard constraints/*.sdc))
CLOCK_INPUTS := $(FLOW_BUILD)/place.def flow/setup.tcl flow/clock.tcl flow/reset_bypass.tcl $(sort $(wildcard constraints/*.sdc))
ROUTE_INPUTS := $(FLOW_BUILD)/clock.def flow/setup.tcl flow/route.tcl $(sort $(wildcard constraints/*.sdc))
ECO_INPUTS := $(FLOW_BUILD)/route.def flow/setup.tcl flow/eco.tcl flow/clock_branches.tcl flow/macro_clock.tcl $(sort $(wildcard constraints/*.sdc))
FINISH_INPUTS := $(FLOW_BUILD)/eco.def flow/setup.tcl flow/finish.tcl flow/gds_merge.py

.PHONY: synth floorplan place cts clock-report route eco finish handoff picture check-floorplan FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/clock.odb $(FLOW_BUILD)/clock_tree.rpt
clock-report: $(FLOW_BUILD)/clock_tree.rpt
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final_clock_tree.rpt

# INPUT DIGESTS
# A stage runs again when the content of an input changes, or the thread count, never for a
# newer date alone. The digest file is rewritten only when it differs.
digest_threads = echo "threads $(THREADS)"
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(digest_threads); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(digest)

$(FLOW_BUILD)/place.sha256: $(PLACE_INPUTS) FORCE
	$(digest)

$(FLOW_BUILD)/clock.sha256: $(CLOCK_INPUTS) FORCE
	$(digest)

$(FLOW_BUILD)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(digest)

$(FLOW_BUILD)/eco.sha256: $(ECO_INPUTS) FORCE
	$(digest)

$(FLOW_BUILD)/final.sha256: $(FINISH_INPUTS) FORCE
	$(digest)

# STAGES
define stage
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/$(1).log
endef

$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def &: $(FLOW_BUILD)/floorplan.sha256
	$(call stage,floorplan)

$(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v &: $(FLOW_BUILD)/place.sha256
	$(call stage,place)

$(FLOW_BUILD)/clock.odb $(FLOW_BUILD)/clock.def &: $(FLOW_BUILD)/clock.sha256
	$(call stage,clock)

$(FLOW_BUILD)/clock_tree.rpt: $(FLOW_BUILD)/clock.def flow/clock_report.tcl flow/clock_branches.tcl flow/macro_clock.tcl
	REPORT_STAGE=clock REPORT_FILE=$@.new $(PNR) flow/clock_report.tcl
	mv $@.new $@

$(FLOW_BUILD)/final_clock_tree.rpt: $(FLOW_BUILD)/final.def flow/clock_report.tcl flow/clock_branches.tcl flow/macro_clock.tcl
	REPORT_STAGE=final REPORT_FILE=$@.new $(PNR) flow/clock_report.tcl
	mv $@.new $@

# The route stage saves the global route as groute, and stops there unless timing is nearly
# met.
$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def &: $(FLOW_BUILD)/route.sha256
	$(call stage,route)

$(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.def &: $(FLOW_BUILD)/eco.sha256
	$(call stage,eco)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/final.sha256
	$(call stage,finish)

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
MERGE_ENV := MERGE_DEF=$(FLOW_BUILD)/final.def MERGE_GDS=$(FLOW_BUILD)/final.gds.new MERGE_TOP=$(TOP) \
  MERGE_LEFS="$(PLATFORM_LEFS) $(MACRO_LEFS)" MERGE_CELL_GDS="$(CELL_GDS)" MERGE_LAYER_MAP=$(LAYER_MAP)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds_merge.py
	$(MERGE_ENV) $(PYTHON_EXE) flow/gds_merge.py
	mv $@.new $@

# HAND-OFF VIEWS
HANDOFF := build/handoff
MODES := func bist shift capture
CORNERS := slow typ fast
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef \
  $(foreach mode,$(MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef)

handoff: $(HANDOFF_VIEWS)

# The views run with a thread count of their own, since THREADS is part of the layout
# stages' digests and another value would start the layout again. HANDOFF_FLOW names the
# folder of the layout they are made from.
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_PNR = $(subst -threads $(THREADS),-threads $(HANDOFF_THREADS),$(PNR))

$(HANDOFF)/$(TOP).gds: $(HANDOFF_FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_FLOW)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The abstract is written in the session of the func mode.
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func.sdc &: $(HANDOFF_FLOW)/final.def flow/handoff.tcl \
    $(sort $(wildcard constraints/*.sdc))
	@mkdir -p $(@D)
	FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func $(HANDOFF_PNR) flow/handoff.tcl

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_FLOW)/final.def flow/handoff.tcl $(sort $(wildcard constraints/*.sdc))
	@mkdir -p $(@D)
	FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* $(HANDOFF_PNR) flow/handoff.tcl

# Each corner is extracted with its own wire capacitance (flow/corners.tcl). The model writer
# relates every arc to clk_core, and writes late output arcs and setup arcs above the timer's
# figures; flow/model_late_arcs.py sets those to the timer's figures (flow/late_arcs.tcl), which
# the reset inputs' setup arcs lack, since the constraints time them by a path delay; then
# flow/model_cfg_clk.py relates the AXI4-Lite arcs to cfg_clk, cut at the clk_core transition
# that the chip-side SDC of checks/chip_harness.sdc sets.
HANDOFF_CLOCK_SLEW := 0.1
MODEL_KEPT_SETUP := rst_core_n rst_cfg_n
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_FLOW)/final.def flow/handoff_corner.tcl \
    flow/corners.tcl flow/cfg_arcs.tcl flow/late_arcs.tcl flow/model_late_arcs.py flow/model_cfg_clk.py \
    $(HANDOFF)/$(TOP)_func.sdc
	FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW) \
	  $(HANDOFF_PNR) flow/handoff_corner.tcl
	python3 flow/model_late_arcs.py --model $(HANDOFF)/scratch/$(TOP)_$*_clk_core.lib \
	  --figures $(HANDOFF)/scratch/$(TOP)_$*_model_figures.tsv $(addprefix --keep ,$(MODEL_KEPT_SETUP)) \
	  --output $(HANDOFF)/scratch/$(TOP)_$*_clk_core_timed.lib
	python3 flow/model_cfg_clk.py --model $(HANDOFF)/scratch/$(TOP)_$*_clk_core_timed.lib \
	  --figures $(HANDOFF)/scratch/$(TOP)_$*_cfg_arcs.tsv --sdc $(HANDOFF)/scratch/$(TOP)_func_$*_model.sdc \
	  --clock-slew $(HANDOFF_CLOCK_SLEW) --output $(HANDOFF)/$(TOP)_$*.lib

# PICTURE
# The routed layout once it exists, else the placement.
PICTURE_DEF := $(firstword $(wildcard $(FLOW_BUILD)/final.def) $(FLOW_BUILD)/place.def)
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=960 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

# CHECKS
# CHECK_USED_SPARES names the used-spares list of a metal-only change, whose DEF is checked
# against the spare table of the base layout in CHECK_SPARE_BASE.
CHECK_USED_SPARES ?=
CHECK_SPARE_BASE ?= $(FLOW_BUILD)/spares.tsv
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_USED_SPARES=$(CHECK_USED_SPARES) CHECK_SPARE_BASE=$(CHECK_SPARE_BASE) \
	  $(PNR) flow/check_floorplan.tcl

# The floorplan check must fail on a copy of the DEF without spare group 0, for the cells
# that this leaves too far from a group.
SPARE_BAD_GROUP ?= 0
SPARE_BAD_DEF := $(FLOW_BUILD)/spares_bad.def
.PHONY: check-floorplan-spares-bad
check-floorplan-spares-bad: $(CHECK_DEF)
	python3 flow/drop_spare_group.py --def $(CHECK_DEF) --group $(SPARE_BAD_GROUP) --output $(SPARE_BAD_DEF)
	@if CHECK_DEF=$(SPARE_BAD_DEF) $(PNR) flow/check_floorplan.tcl > $(SPARE_BAD_DEF:.def=.log) 2>&1; then \
	  echo "FAIL the floorplan check passed $(SPARE_BAD_DEF)"; exit 1; fi
	@grep '^FAIL' $(SPARE_BAD_DEF:.def=.log)
	@grep -q '^FAIL .* farther than .* from a complete spare group' $(SPARE_BAD_DEF:.def=.log) \
	  || { echo "FAIL the check did not find the cells far from a spare group"; exit 1; }

# PATCHED COPY
# rtl/ and tb/ hold release 1.4's RTL and bench as locked. The release is built from a copy of
# both with the patches applied in order: release 1.4.1's (eco/*.patch) and then release 1.5's
# (eco/release_1_5/*.patch). design.json names the copied files, so that synthesis, the
# simulator, the equivalence checker and sign-off read the release. The copy is made again when
# the content of a source or a patch changes, and a patch that does not apply exactly (no fuzz)
# stops it. RTL_FIX_PATCHES= leaves release 1.5's RTL patch out, so that the bench runs on
# release 1.4.1's RTL.
SOURCE_RTL_FILES := $(patsubst $(PATCHED_SRC)/%,%,$(RTL_FILES))
SOURCE_BENCH_FILES := $(sort $(wildcard tb/*.sv tb/*.svh))
RTL_FIX_PATCHES ?= $(sort $(wildcard eco/release_1_5/rtl_*.patch))
SOURCE_PATCHES := $(sort $(wildcard eco/*.patch)) $(RTL_FIX_PATCHES) $(sort $(wildcard eco/release_1_5/tb_*.patch))

.PHONY: source
source: $(PATCHED_SRC)/patched.sha256

# The copy's digest leaves out the thread count, so that runs at another count share the copy.
$(PATCHED_SRC)/sources.sha256: digest_threads = true
$(PATCHED_SRC)/sources.sha256: $(SOURCE_RTL_FILES) $(SOURCE_BENCH_FILES) $(SOURCE_PATCHES) FORCE
	$(digest)

$(PATCHED_SRC)/patched.sha256: $(PATCHED_SRC)/sources.sha256
	rm -rf $(PATCHED_SRC)/rtl $(PATCHED_SRC)/tb && mkdir -p $(PATCHED_SRC)/rtl $(PATCHED_SRC)/tb
	cp $(SOURCE_RTL_FILES) $(PATCHED_SRC)/rtl/
	cp $(SOURCE_BENCH_FILES) $(PATCHED_SRC)/tb/
	for file in $(SOURCE_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(PATCHED_SRC) < $$file; done
	cd $(PATCHED_SRC) && sha256sum rtl/* tb/* > patched.sha256

$(RTL_FILES) $(BENCH_FILES): $(PATCHED_SRC)/patched.sha256
	@test -s $@

$(SYN_DIR)/inputs.sha256 synth-units: $(PATCHED_SRC)/patched.sha256

# CONTINUOUS INTEGRATION
# The flow runs through placement; the equivalence checker then proves the placed netlist
# equal to the RTL, and the early sign-off holds the placed DEF's constraints to the limits.
.PHONY: ci ci-model ci-function ci-flow
ci: ci-model ci-function ci-flow

ci-model:
	python3 model/masthead_enc.py --self-test
	python3 tests/cases/generate.py --check

ci-function: $(PATCHED_SRC)/patched.sha256
	signoff run signoff/masthead_enc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-flow: place
	$(MAKE) bist-runs SCHEDULE_NETLIST=$(SYNTH_NETLIST)
	$(MAKE) equiv
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) check-reset-x
	signoff run signoff/masthead_enc.toml --early $(FLOW_BUILD)/place.def

# The kit's extra DRC rules on the merged layout, in a run of their own: the whole sign-off
# run leaves them out ([decks] extra_rules = false), since they take over an hour on this
# die. The configuration is the committed one with that one key turned on, written to the
# build folder by this recipe.
DRC_EXTRA := build/drc_extra
.PHONY: drc-extra
drc-extra: finish
	@mkdir -p $(DRC_EXTRA)
	{ echo '# Generated by make drc-extra from signoff/masthead_enc.toml; do not edit.'; \
	  echo 'patience = 6'; \
	  sed 's/^extra_rules = false$$/extra_rules = true/' signoff/masthead_enc.toml; } \
	  > $(DRC_EXTRA)/masthead_enc.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/masthead_enc.toml
	signoff run $(DRC_EXTRA)/masthead_enc.toml --only drc --out build/signoff/drc_extra

# POWER BY WORKLOAD
# Sign-off measures power and the grid's drop on the dense run. The same measurements on
# another bench run use a configuration written to the build folder from the committed one,
# with its limits inlined and only the [power] workload changed, and for a window its bounds
# (checks/power_config.py). POWER_WORKLOADS names the runs: a bench run, or a name whose bench
# run and window are set below. The POWER_FILES_* paths point the configurations at another
# layout.
POWER_CONFIG := signoff/masthead_enc.toml
POWER_DESIGN := design.json
POWER_WORKLOADS ?= dense workload bist_group0 bist_group1 bist_group2 bist_group3
POWER_BUILD := build/power
POWER_SIGNOFF := build/signoff
POWER_FILES_SYNTH ?= $(SYNTH_NETLIST)
POWER_FILES_DEF ?= $(FLOW_BUILD)/final.def
POWER_FILES_GDS ?= $(FLOW_BUILD)/final.gds
POWER_LAYOUT ?= $(POWER_FILES_DEF)
POWER_JOBS := 2

# BIST group windows
# The March phase of each BIST group in the bench's bist_midframe run: the
# 5,120 rising edges at which exactly the group's four macros are accessed, strips g and 7 - g
# with macros 2s and 2s + 1, and no macro at the edges on either side, from the falling edge
# before the first to the one after the last. The bench prints each bound as a figure, which
# sign-off's power run takes as its window, so that the window follows the stimulus of the
# simulator that gives the activity. Release 1.3 committed times found in the other simulator,
# whose stimulus differs, and its windows lay 65 cycles early in sign-off's. power-window holds
# the printed figures to the accessed edges on the RTL and a netlist.
POWER_TEST_bist_group0 := bist_midframe
POWER_FROM_NS_bist_group0 := bist_group0_from_ns
POWER_TO_NS_bist_group0 := bist_group0_to_ns
POWER_PERIOD_NS_bist_group0 := 6.25
POWER_MACROS_bist_group0 := 0,1,14,15

POWER_TEST_bist_group1 := bist_midframe
POWER_FROM_NS_bist_group1 := bist_group1_from_ns
POWER_TO_NS_bist_group1 := bist_group1_to_ns
POWER_PERIOD_NS_bist_group1 := 6.25
POWER_MACROS_bist_group1 := 2,3,12,13

POWER_TEST_bist_group2 := bist_midframe
POWER_FROM_NS_bist_group2 := bist_group2_from_ns
POWER_TO_NS_bist_group2 := bist_group2_to_ns
POWER_PERIOD_NS_bist_group2 := 6.25
POWER_MACROS_bist_group2 := 4,5,10,11

POWER_TEST_bist_group3 := bist_midframe
POWER_FROM_NS_bist_group3 := bist_group3_from_ns
POWER_TO_NS_bist_group3 := bist_group3_to_ns
POWER_PERIOD_NS_bist_group3 := 6.25
POWER_MACROS_bist_group3 := 6,7,8,9

power_test = $(or $(POWER_TEST_$(1)),$(1))
power_config = $(POWER_BUILD)/$(1)/masthead_enc.toml
power_out = $(POWER_SIGNOFF)/power_$(1)

# Configuration of one run
# The script checks that each change took, that no other line differs from the committed
# configuration and the limits it includes, and that a window was found at the design's period.
# The workload is given as plusargs, since the bench chains a second run to some entries of the
# design file (bist_midframe runs bist_handover after it).
define power_configure
python3 checks/power_config.py --config $(POWER_CONFIG) --workload "+test=$(call power_test,$(1))" \
  $(if $(POWER_FROM_NS_$(1)),--window $(POWER_FROM_NS_$(1)) $(POWER_TO_NS_$(1)) --period-ns $(POWER_PERIOD_NS_$(1))) \
  --synth $(POWER_FILES_SYNTH) --def $(POWER_FILES_DEF) --gds $(POWER_FILES_GDS) --output $(call power_config,$(1)) \
  && { signoff validate $(call power_config,$(1)) > $(POWER_BUILD)/$(1)/validate.log 2>&1 \
  || { cat $(POWER_BUILD)/$(1)/validate.log; echo "FAIL $(1): sign-off does not read $(call power_config,$(1))"; false; }; }
endef

# The layout is built first only when the configurations read the flow's own files.
POWER_FLOW_FILES := $(filter $(FLOW_BUILD)/% $(SYN_DIR)/%,$(POWER_FILES_SYNTH) $(POWER_FILES_DEF) $(POWER_FILES_GDS))

.PHONY: power-runs power-report power-peak power-window power-summary
power-runs: $(if $(POWER_FLOW_FILES),finish)
	@for file in $(POWER_FILES_SYNTH) $(POWER_FILES_DEF) $(POWER_FILES_GDS); do \
	  test -s $$file || { echo "FAIL no layout file $$file"; exit 1; }; done
	@$(foreach name,$(POWER_WORKLOADS),$(call power_configure,$(name)) &&) true
	@printf '%s\n' $(POWER_WORKLOADS) | xargs -P $(POWER_JOBS) -I {} bash -c 'rm -f $(POWER_BUILD)/{}/signoff.status; \
	  signoff run $(POWER_BUILD)/{}/masthead_enc.toml --only power,ir --out $(call power_out,{}) \
	    > $(POWER_BUILD)/{}/signoff.log 2>&1; echo $$? > $(POWER_BUILD)/{}/signoff.status'
	@status=0; for name in $(POWER_WORKLOADS); do \
	  out=$(call power_out,$$name); log=$(POWER_BUILD)/$$name/signoff.log; \
	  echo "$$name: $$(grep -o '^SIGNOFF [A-Z]*' $$log || echo 'no verdict'), $$(grep -m 1 '^figures:' $$log || echo 'no figures')"; \
	  [ "$$(cat $(POWER_BUILD)/$$name/signoff.status 2>/dev/null)" = 0 ] \
	    || { echo "FAIL $$name: sign-off did not pass, log $$log"; status=1; }; \
	  test -s $$out/report.json || { echo "FAIL $$name: no report in $$out"; status=1; }; \
	  test -s $$out/power/instances.tsv || { echo "FAIL $$name: no power table in $$out"; status=1; }; \
	  ls $$out/ir/*.current.csv > /dev/null 2>&1 || { echo "FAIL $$name: no current files in $$out/ir"; status=1; }; \
	done; exit $$status

# Power by unit and group, and each register's clock activity, from the runs of power-runs.
POWER_LABEL ?= the layout of $(POWER_LAYOUT)
power-report:
	python3 flow/power_report.py --def $(POWER_LAYOUT) \
	  $(foreach workload,$(POWER_WORKLOADS),--run $(workload)=$(call power_out,$(workload))) \
	  --period-ns $(CORE_PERIOD) --label "$(POWER_LABEL)" --output $(POWER_BUILD)/power_tables.rst \
	  --registers $(POWER_BUILD)/registers.tsv > $(POWER_BUILD)/power_report.log

# Peak load
# A table of all runs of power-runs with the run of the highest power, and the drop at 1.25
# times that power. Each run's current files and layout go to POWER_PEAK_ENV for
# check-current-peak and check-taps-peak. The step fails if a BIST group draws more than the
# typical frame.
POWER_PEAK_ENV := $(POWER_BUILD)/peak.env
POWER_PEAK_JSON := $(POWER_BUILD)/peak.json
POWER_TYPICAL := workload
POWER_BIST_RUNS ?= bist_group0 bist_group1 bist_group2 bist_group3
POWER_BOUNDED ?= $(POWER_BIST_RUNS)

power-peak:
	python3 checks/power_peak.py $(foreach name,$(POWER_WORKLOADS),--run $(name) $(call power_config,$(name)) \
	  $(call power_out,$(name))) $(if $(POWER_BOUNDED),--typical $(POWER_TYPICAL) $(addprefix --bounded ,$(POWER_BOUNDED))) \
	  --period-ns $(POWER_PERIOD) --power-factor $(GRID_POWER_FACTOR) --output $(POWER_BUILD)/peak.rst \
	  --env $(POWER_PEAK_ENV) --json $(POWER_PEAK_JSON)

# The worst current density item and supply pin over all runs, from the logs and tap tables of
# check-current-peak and check-taps-peak, and each pin's largest current over the BIST runs
# for the integration notes.
power-summary:
	python3 checks/power_summary.py --peak $(POWER_PEAK_JSON) --checks $(GRID_PEAK_BUILD) \
	  $(addprefix --bist ,$(POWER_BIST_RUNS)) --output $(POWER_BUILD)/summary.rst --pins $(POWER_BUILD)/bist_pins.rst

# The macro accesses of the windows' bench runs on the RTL, or on POWER_WINDOW_NETLIST, and a
# check that each window's bounds are those of the one stretch in which exactly its macros are
# accessed.
power_design_field = $(shell python3 -c 'import json; d = json.load(open("$(POWER_DESIGN)")); v = $(1); print(" ".join(v) if isinstance(v, list) else v)')
POWER_RTL = $(call power_design_field,d["files"])
POWER_BENCH_TOP = $(call power_design_field,d["bench"]["top"])
POWER_BENCH_FILES = $(call power_design_field,d["bench"]["files"])
POWER_BENCH_INCLUDES = $(call power_design_field,d["bench"]["inc"])
POWER_PERIOD = $(call power_design_field,d["clocks"][0]["period_ns"])
POWER_WINDOW_RUNS ?= $(foreach name,$(POWER_WORKLOADS),$(if $(POWER_FROM_NS_$(name)),$(name)))
POWER_WINDOW_NETLIST ?=
POWER_WINDOW_TESTS = $(sort $(foreach name,$(POWER_WINDOW_RUNS),$(call power_test,$(name))))
power_windows = $(foreach name,$(POWER_WINDOW_RUNS),$(if $(filter $(1),$(call power_test,$(name))),--window $(name) \
  $(POWER_FROM_NS_$(name)) $(POWER_TO_NS_$(name)) $(POWER_MACROS_$(name)) $(POWER_PERIOD_NS_$(name))))

power-window:
	@test -n "$(POWER_WINDOW_RUNS)" || { echo "FAIL no window among the runs $(POWER_WORKLOADS)"; exit 1; }
	@test -n "$(POWER_RTL)" && test -n "$(POWER_BENCH_FILES)" && test -n "$(POWER_PERIOD)" \
	  || { echo "FAIL no RTL, bench or period in $(POWER_DESIGN)"; exit 1; }
	@mkdir -p $(POWER_BUILD)/window
	@status=0; $(foreach test,$(POWER_WINDOW_TESTS),log=$(POWER_BUILD)/window/$(test).log; \
	  $(POWER_WINDOW_SIM) $(or $(POWER_WINDOW_NETLIST),$(POWER_RTL)) checks/power_window.sv \
	    +test=$(test) > $$log 2>&1 || { tail -n 20 $$log; echo "FAIL the simulation of $(test) stopped"; status=1; }; \
	  grep '^POWER WINDOW\|^BENCH' $$log; \
	  python3 checks/power_window.py --log $$log $(call power_windows,$(test)) || status=1;) exit $$status

# HOLD CELLS
# The hold cells of the routed layout by master and endpoint class, with the clock lead and
# the hold requirement behind each class.
HOLD_BUILD := build/hold_report
.PHONY: hold-report
hold-report: finish
	@mkdir -p $(HOLD_BUILD)
	@$(call logged,$(HOLD_BUILD)/timing.log,FLOW_BUILD=$(FLOW_BUILD) HOLD_REPORT_DIR=$(HOLD_BUILD) $(PNR) flow/hold_report.tcl) > /dev/null
	python3 flow/hold_report.py --dir $(HOLD_BUILD) --output $(HOLD_BUILD)/hold_tables.rst

# SPEED GRADE
# Every endpoint's worst path by class, in each mode at each corner, on the routed layout with
# the parasitics of a sign-off run of that same layout, whose report names its DEF.
GRADE_BUILD ?= build/speed_grade
GRADE_SIGNOFF ?= build/signoff/masthead_enc
GRADE_DEF ?= $(FLOW_BUILD)/final.def
GRADE_LABEL ?= the layout of $(GRADE_DEF)
GRADE_MODES := func bist shift capture
GRADE_CORNERS := slow typ fast
.PHONY: speed-grade-report
speed-grade-report:
	@mkdir -p $(GRADE_BUILD)
	python3 -c 'import hashlib, json, sys; d = json.load(open("$(GRADE_SIGNOFF)/report.json"))["inputs"]; \
	  h = hashlib.sha256(open("$(GRADE_DEF)", "rb").read()).hexdigest(); \
	  sys.exit(0 if d.get("$(GRADE_DEF)") == h else "the sign-off run in $(GRADE_SIGNOFF) timed another layout")'
	@status=0; for mode in $(GRADE_MODES); do for corner in $(GRADE_CORNERS); do \
	  GRADE_MODE=$$mode GRADE_CORNER=$$corner GRADE_REPORT_DIR=$(GRADE_BUILD) GRADE_LAYOUT=$(GRADE_SIGNOFF)/layout/final.odb \
	    GRADE_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics openroad -no_init -no_splash -exit -threads $(THREADS) flow/speed_grade_report.tcl \
	    > $(GRADE_BUILD)/$${mode}_$$corner.log 2>&1 || { echo "FAIL $$mode $$corner"; status=1; }; \
	done; done; exit $$status
	python3 flow/speed_grade_report.py --dir $(GRADE_BUILD) --label "$(GRADE_LABEL)" \
	  --output $(GRADE_BUILD)/speed_grade_tables.rst

# SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any did. The layout
# is built from the committed files where an input changed, and the views and every check are
# made from it: sign-off's configuration, and the project's own checks for the rest.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: finish
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run signoff/masthead_enc.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) bist-runs SCHEDULE_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) bist-mutants || status=1; \
	$(MAKE) check-reset-x || status=1; \
	$(MAKE) check-current || status=1; \
	$(MAKE) check-taps || status=1; \
	$(MAKE) power-window || status=1; \
	$(MAKE) power-window POWER_WINDOW_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) power-runs power-peak || status=1; \
	$(MAKE) check-current-peak || status=1; \
	$(MAKE) check-taps-peak || status=1; \
	$(MAKE) power-summary || status=1; \
	$(MAKE) check-floorplan CHECK_DEF=$(FLOW_BUILD)/final.def || status=1; \
	$(MAKE) check-floorplan-spares-bad CHECK_DEF=$(FLOW_BUILD)/final.def || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) check-handoff-timing || status=1; \
	$(MAKE) check-lockstep || status=1; \
	exit $$status
