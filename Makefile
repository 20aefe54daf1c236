FLOW_BUILD := build/flow
EQUIV_NETLIST := $(FLOW_BUILD)/place.v

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FUNC_SDC := constraints/func.sdc
CHECK_DEF ?= $(FLOW_BUILD)/place.def
export FLOW_BUILD FUNC_SDC
export NETLIST := $(SYNTH_NETLIST)

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl
PLACE_INPUTS := $(FLOW_BUILD)/floorplan.def flow/setup.tcl flow/place.tcl flow/pins.tcl \
  flow/scan_stitch.tcl $(sort $(wildcard constraints/*.sdc))

.PHONY: synth floorplan place cts route finish picture check-floorplan FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.odb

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

cts route finish:
	@echo "The $@ stage is not built yet: the flow ends after placement." >&2
	@exit 1

# PICTURE
picture: $(FLOW_BUILD)/place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=960 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl

# CHECKS
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(PNR) flow/check_floorplan.tcl
