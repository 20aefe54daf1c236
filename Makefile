FLOW_BUILD := build/flow
EQUIV_NETLIST := $(FLOW_BUILD)/place.v

include tools/tools.mk
include tools/checks.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FUNC_SDC := constraints/func.sdc
CAPTURE_SDC := constraints/capture.sdc
CHECK_DEF ?= $(FLOW_BUILD)/place.def
export FLOW_BUILD FUNC_SDC CAPTURE_SDC
export NETLIST := $(SYNTH_NETLIST)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl
PLACE_INPUTS := $(FLOW_BUILD)/floorplan.def flow/setup.tcl flow/place.tcl flow/pins.tcl \
  flow/scan_stitch.tcl $(sort $(wildcard constraints/*.sdc))
CLOCK_INPUTS := $(FLOW_BUILD)/place.def flow/setup.tcl flow/clock.tcl $(sort $(wildcard constraints/*.sdc))
ROUTE_INPUTS := $(FLOW_BUILD)/clock.def flow/setup.tcl flow/route.tcl $(sort $(wildcard constraints/*.sdc))
ECO_INPUTS := $(FLOW_BUILD)/route.def flow/setup.tcl flow/eco.tcl $(sort $(wildcard constraints/*.sdc))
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
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS)"; } > $@.new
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

$(FLOW_BUILD)/clock_tree.rpt: $(FLOW_BUILD)/clock.def flow/clock_report.tcl flow/macro_clock.tcl
	REPORT_STAGE=clock REPORT_FILE=$@.new $(PNR) flow/clock_report.tcl
	mv $@.new $@

$(FLOW_BUILD)/final_clock_tree.rpt: $(FLOW_BUILD)/final.def flow/clock_report.tcl flow/macro_clock.tcl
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
# stages' digests and another value would start the layout again.
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_PNR = $(subst -threads $(THREADS),-threads $(HANDOFF_THREADS),$(PNR))

$(HANDOFF)/$(TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The abstract is written in the session of the func mode.
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func.sdc &: $(FLOW_BUILD)/final.def flow/handoff.tcl \
    $(sort $(wildcard constraints/*.sdc))
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func $(HANDOFF_PNR) flow/handoff.tcl

$(HANDOFF)/$(TOP)_%.sdc: $(FLOW_BUILD)/final.def flow/handoff.tcl $(sort $(wildcard constraints/*.sdc))
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* $(HANDOFF_PNR) flow/handoff.tcl

# Each corner is extracted with its own wire capacitance (flow/corners.tcl). The model writer
# relates every arc to clk_core; flow/model_cfg_clk.py relates the AXI4-Lite arcs to cfg_clk,
# cut at the clk_core transition that the chip-side SDC of checks/chip_harness.sdc sets.
HANDOFF_CLOCK_SLEW := 0.1
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(FLOW_BUILD)/final.def flow/handoff_corner.tcl \
    flow/corners.tcl flow/cfg_arcs.tcl flow/model_cfg_clk.py $(HANDOFF)/$(TOP)_func.sdc
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW) \
	  $(HANDOFF_PNR) flow/handoff_corner.tcl
	python3 flow/model_cfg_clk.py --model $(HANDOFF)/scratch/$(TOP)_$*_clk_core.lib \
	  --figures $(HANDOFF)/scratch/$(TOP)_$*_cfg_arcs.tsv --sdc $(HANDOFF)/scratch/$(TOP)_func_$*_model.sdc \
	  --clock-slew $(HANDOFF_CLOCK_SLEW) --output $(HANDOFF)/$(TOP)_$*.lib

# PICTURE
# The routed layout once it exists, else the placement.
PICTURE_DEF := $(firstword $(wildcard $(FLOW_BUILD)/final.def) $(FLOW_BUILD)/place.def)
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=960 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

# CHECKS
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(PNR) flow/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# The flow runs through placement; the equivalence checker then proves the placed netlist
# equal to the RTL, and the early sign-off holds the placed DEF's constraints to the limits.
.PHONY: ci ci-model ci-function ci-flow
ci: ci-model ci-function ci-flow

ci-model:
	python3 model/masthead_enc.py --self-test
	python3 tests/cases/generate.py --check

ci-function:
	signoff run signoff/masthead_enc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-flow: place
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
# another bench run use the committed configuration with the limits inlined and only the
# [power] workload changed, and for a window its bounds, written to the build folder by this
# recipe. POWER_WORKLOADS names the runs: a bench run, or a name whose bench run and window are
# set below. The POWER_FILES_* paths point the configurations at another layout.
POWER_WORKLOADS ?= dense workload bist_march
POWER_BUILD := build/power
POWER_FILES_SYNTH ?= $(SYNTH_NETLIST)
POWER_FILES_DEF ?= $(FLOW_BUILD)/final.def
POWER_FILES_GDS ?= $(FLOW_BUILD)/final.gds
POWER_LAYOUT ?= $(POWER_FILES_DEF)
POWER_JOBS := 2

# BIST March window
# The March phase of the bench's bist_midframe run at the 6.25 ns period: the 5,120 rising
# edges 33,133 to 38,252 at which all 16 macros are accessed, with no access at the edges on
# either side, from the falling edge before the first to the one after the last. make
# power-window found it on the RTL, and POWER_WINDOW_NETLIST=final.v of release 1.1 gave the
# same edges. The window moves with the bench and the period, so power-runs holds it to the
# period and power-window checks it again.
POWER_TEST_bist_march := bist_midframe
POWER_FROM_NS_bist_march := 207075.0
POWER_TO_NS_bist_march := 239075.0
POWER_PERIOD_NS_bist_march := 6.25

power_test = $(or $(POWER_TEST_$(1)),$(1))
power_config = $(POWER_BUILD)/$(1)/masthead_enc.toml
power_lines = workload = "test=$(call power_test,$(1))"$(if $(POWER_FROM_NS_$(1)),\nfrom_ns = $(POWER_FROM_NS_$(1))\nto_ns = $(POWER_TO_NS_$(1)))
power_keys := /^\(workload\|from_ns\|to_ns\|synth\|def\|gds\) = /d
power_inlined = sed -n '/^include = /d; /^\[/q; p' signoff/masthead_enc.toml; \
  cat signoff/masthead_enc.limits.toml; sed -n '/^\[/,$$p' signoff/masthead_enc.toml

# Configuration of one run
# The guards check that each change took, and that no other line differs from the committed
# configuration and limits.
define power_configure
mkdir -p $(POWER_BUILD)/$(1); \
{ echo "# Generated by make power-runs from signoff/masthead_enc.toml and its limits; do not edit."; \
  sed -n '/^include = /d; /^\[/q; p' signoff/masthead_enc.toml; \
  sed 's/^workload = .*$$/$(call power_lines,$(1))/' signoff/masthead_enc.limits.toml; \
  sed -n '/^\[/,$$p' signoff/masthead_enc.toml | sed '/^\[files\]$$/,/^\[/ { \
    s|^synth = .*$$|synth = "$(POWER_FILES_SYNTH)"|; s|^def = .*$$|def = "$(POWER_FILES_DEF)"|; \
    s|^gds = .*$$|gds = "$(POWER_FILES_GDS)"|; }'; } > $(call power_config,$(1)); \
printf '$(call power_lines,$(1))\nsynth = "$(POWER_FILES_SYNTH)"\ndef = "$(POWER_FILES_DEF)"\ngds = "$(POWER_FILES_GDS)"\n' \
  | while IFS= read -r line; do grep -qxF "$$line" $(call power_config,$(1)) \
    || { echo "FAIL $(1): no line '$$line' in $(call power_config,$(1))"; exit 1; }; done || exit 1; \
diff <({ $(power_inlined); } | sed '$(power_keys)') <(sed '1d; $(power_keys)' $(call power_config,$(1))) > /dev/null \
  || { echo "FAIL $(1): $(call power_config,$(1)) differs from the committed configuration in other lines"; exit 1; }; \
$(if $(POWER_PERIOD_NS_$(1)),awk 'BEGIN { exit !($(CORE_PERIOD) == $(POWER_PERIOD_NS_$(1))) }' \
  || { echo "FAIL $(1): the window was found at $(POWER_PERIOD_NS_$(1)) ns and the period is $(CORE_PERIOD) ns"; exit 1; };)
endef

# The layout is built first only when the configurations read the flow's own files.
POWER_FLOW_FILES := $(filter $(FLOW_BUILD)/% $(SYN_DIR)/%,$(POWER_FILES_SYNTH) $(POWER_FILES_DEF) $(POWER_FILES_GDS))

.PHONY: power-runs power-report power-peak power-window
power-runs: $(if $(POWER_FLOW_FILES),finish)
	@for file in $(POWER_FILES_SYNTH) $(POWER_FILES_DEF) $(POWER_FILES_GDS); do \
	  test -s $$file || { echo "FAIL no layout file $$file"; exit 1; }; done
	@$(foreach name,$(POWER_WORKLOADS),$(call power_configure,$(name)))
	@printf '%s\n' $(POWER_WORKLOADS) | xargs -P $(POWER_JOBS) -I {} bash -c 'rm -f $(POWER_BUILD)/{}/signoff.status; \
	  signoff run $(POWER_BUILD)/{}/masthead_enc.toml --only power,ir --out build/signoff/power_{} \
	    > $(POWER_BUILD)/{}/signoff.log 2>&1; echo $$? > $(POWER_BUILD)/{}/signoff.status'
	@status=0; for name in $(POWER_WORKLOADS); do \
	  out=build/signoff/power_$$name; log=$(POWER_BUILD)/$$name/signoff.log; \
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
	  $(foreach workload,$(POWER_WORKLOADS),--run $(workload)=build/signoff/power_$(workload)) \
	  --period-ns $(CORE_PERIOD) --label "$(POWER_LABEL)" --output $(POWER_BUILD)/power_tables.rst \
	  --registers $(POWER_BUILD)/registers.tsv > $(POWER_BUILD)/power_report.log

# Peak load
# The run of the highest power among the runs of power-runs, in a table of all of them, and
# its current files and layout in POWER_PEAK_ENV for check-current-peak and check-taps-peak.
POWER_PEAK_ENV := $(POWER_BUILD)/peak.env
power-peak:
	python3 checks/power_peak.py $(foreach name,$(POWER_WORKLOADS),--run $(name) $(call power_config,$(name)) \
	  build/signoff/power_$(name)) --period-ns $(CORE_PERIOD) --output $(POWER_BUILD)/peak.rst --env $(POWER_PEAK_ENV)

# The macro accesses of the window's bench run on the RTL, or on POWER_WINDOW_NETLIST, and a
# check that the window's bounds are those of one stretch in which every macro is accessed.
POWER_WINDOW_RUN ?= bist_march
POWER_WINDOW_NETLIST ?=
power-window:
	@mkdir -p $(POWER_BUILD)/window
	@$(if $(POWER_WINDOW_NETLIST),$(SIM_NETLIST) $(POWER_WINDOW_NETLIST),$(SIM_RTL)) checks/power_window.sv \
	  +test=$(call power_test,$(POWER_WINDOW_RUN)) > $(POWER_BUILD)/window/sim.log 2>&1 \
	  || { tail -n 20 $(POWER_BUILD)/window/sim.log; echo "FAIL the simulation stopped"; exit 1; }
	@grep '^POWER WINDOW\|^BENCH' $(POWER_BUILD)/window/sim.log
	@awk -v from=$(POWER_FROM_NS_$(POWER_WINDOW_RUN)) -v to=$(POWER_TO_NS_$(POWER_WINDOW_RUN)) \
	  '/^POWER WINDOW [0-9]+: edges/ { if ($$(NF - 3) == from && $$(NF - 1) == to) found++ } \
	  END { exit found != 1 }' $(POWER_BUILD)/window/sim.log \
	  || { echo "FAIL the window of $(POWER_WINDOW_RUN) is no stretch of this run"; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_BUILD)/window/sim.log || { echo "FAIL the bench did not pass"; exit 1; }
	@echo "PASS the window of $(POWER_WINDOW_RUN) is a stretch of $(call power_test,$(POWER_WINDOW_RUN))"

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
	  sys.exit(0 if d.get("build/flow/final.def") == h else "the sign-off run in $(GRADE_SIGNOFF) timed another layout")'
	@status=0; for mode in $(GRADE_MODES); do for corner in $(GRADE_CORNERS); do \
	  GRADE_MODE=$$mode GRADE_CORNER=$$corner GRADE_REPORT_DIR=$(GRADE_BUILD) GRADE_LAYOUT=$(GRADE_SIGNOFF)/layout/final.odb \
	    GRADE_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics openroad -no_init -no_splash -exit -threads $(THREADS) flow/speed_grade_report.tcl \
	    > $(GRADE_BUILD)/$${mode}_$$corner.log 2>&1 || { echo "FAIL $$mode $$corner"; status=1; }; \
	done; done; exit $$status
	python3 flow/speed_grade_report.py --dir $(GRADE_BUILD) --label "$(GRADE_LABEL)" \
	  --output $(GRADE_BUILD)/speed_grade_tables.rst

# SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any did. The
# sign-off command checks the final layout; the project's own checks cover the rest. A
# release run is 'make signoff SIGNOFF_FLAGS="--release --record"'.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: finish handoff
	status=0; \
	signoff run signoff/masthead_enc.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(MAKE) check-reset-x || status=1; \
	$(MAKE) check-current || status=1; \
	$(MAKE) check-taps || status=1; \
	$(MAKE) power-runs power-peak || status=1; \
	$(MAKE) check-current-peak || status=1; \
	$(MAKE) check-taps-peak || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) check-handoff-timing || status=1; \
	$(MAKE) check-lockstep || status=1; \
	exit $$status
