# Uses the variables and design_field of tools/tools.mk.

CHECK_BUILD := build/checks

# The output of a step goes to its log and then to the terminal, and the step keeps its exit status.
logged = status=0; $(2) > $(1) 2>&1 || status=$$?; cat $(1); exit $$status

CHECK_SIM = poppy sim --threads $(THREADS) -nospecify -DFUNCTIONAL $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS))

.PHONY: check-reset-x check-scan check-current check-taps grid-currents

# RESET
RESET_X_RTL = $(RTL_FILES)

check-reset-x:
	@mkdir -p $(CHECK_BUILD)/reset_x
	@$(call logged,$(CHECK_BUILD)/reset_x/sim.log,$(CHECK_SIM) --top reset_x_tb $(RESET_X_RTL) checks/reset_x_tb.sv +period_ns=$(CORE_PERIOD))
	@grep -q '^RESET-X PASS' $(CHECK_BUILD)/reset_x/sim.log || { echo "FAIL no pass line in $(CHECK_BUILD)/reset_x/sim.log"; exit 1; }

# SCAN
# The trace writes the chains, each flop's reset port and the macros' enable pins for the
# shift, capture and reset tests of the bench.
SCAN_NETLIST ?= build/flow/place.v
SCAN_CHAINS := 16
SCAN_PERIOD := 50.0
SCAN_RESETS = $(call design_field,[d["reset"]["port"]] + [reset["port"] for reset in d["more_resets"]])
SCAN_MACROS = $(call design_field,d["macros"])

check-scan:
	@mkdir -p $(CHECK_BUILD)/scan
	@rm -f $(CHECK_BUILD)/scan/chains.f $(CHECK_BUILD)/scan/flops.txt $(CHECK_BUILD)/scan/macro_enables.svh
	@$(call logged,$(CHECK_BUILD)/scan/trace.log,python3 checks/scan_chains.py $(SCAN_NETLIST) --top $(TOP) \
	  --chains $(SCAN_CHAINS) --plusargs $(CHECK_BUILD)/scan/chains.f --report $(CHECK_BUILD)/scan/chains.txt \
	  --resets $(SCAN_RESETS) --macros $(SCAN_MACROS) --flops $(CHECK_BUILD)/scan/flops.txt \
	  --enables $(CHECK_BUILD)/scan/macro_enables.svh)
	@$(call logged,$(CHECK_BUILD)/scan/sim.log,$(CHECK_SIM) --top scan_shift_tb -I$(CHECK_BUILD)/scan $(SCAN_NETLIST) \
	  checks/scan_shift_tb.sv -f $(CHECK_BUILD)/scan/chains.f +period_ns=$(SCAN_PERIOD))
	@grep -q '^SCAN PASS' $(CHECK_BUILD)/scan/sim.log || { echo "FAIL no pass line in $(CHECK_BUILD)/scan/sim.log"; exit 1; }

# SUPPLY CURRENT
# Sign-off writes one current file per supply net for the layout it judges. The development
# files of grid-currents come from the placed database at the grid's planned power instead.
GRID_DEF ?= build/flow/final.def
GRID_CURRENTS ?= build/signoff/$(TOP)/ir
GRID_DB ?= build/flow/place.odb
GRID_POWER_MW ?=
GRID_POWER_FACTOR := 1.25
CURRENT_LIMIT_SHARE := 0.70
CHECK_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECK_MACRO_LEFS = $(foreach macro,$(call design_field,d["macros"]),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
HANDOFF_TAPS := build/handoff/tap_current.txt

grid-currents:
	@mkdir -p $(CHECK_BUILD)/grid
	@$(call logged,$(CHECK_BUILD)/grid/solve.log,FLOW_BUILD=$(dir $(GRID_DB)) FUNC_SDC=constraints/func.sdc \
	  GRID_DB=$(GRID_DB) GRID_CURRENTS=$(CHECK_BUILD)/grid GRID_POWER_MW=$(GRID_POWER_MW) $(PNR) checks/grid_currents.tcl)

check-current:
	@mkdir -p $(CHECK_BUILD)
	@$(call logged,$(CHECK_BUILD)/current_density.log,python3 checks/current_density.py --def $(GRID_DEF) \
	  --tech-lef $(CHECK_TECH_LEF) $(addprefix --macro-lef ,$(CHECK_MACRO_LEFS)) --currents $(GRID_CURRENTS) \
	  --power-factor $(GRID_POWER_FACTOR) --limit-share $(CURRENT_LIMIT_SHARE))

check-taps:
	@mkdir -p $(CHECK_BUILD)
	@$(call logged,$(CHECK_BUILD)/tap_current.log,python3 checks/tap_current.py --def $(GRID_DEF) \
	  --tech-lef $(CHECK_TECH_LEF) --currents $(GRID_CURRENTS) --power-factor $(GRID_POWER_FACTOR) --output $(HANDOFF_TAPS))

# Peak load
# The same two checks on every run that make power-peak lists in POWER_PEAK_ENV, each at 1.25
# times its own power and on its own layout. Their logs and tap tables go to a folder of each
# run, so the hand-off's table stays that of the sign-off run. make power-summary then names
# the worst item and pin over all runs.
GRID_PEAK_BUILD := $(CHECK_BUILD)/peak
.PHONY: check-current-peak check-taps-peak

# The bench of the power runs' design file (POWER_DESIGN, set by the Makefile) for make
# power-window, which adds the RTL or a netlist.
POWER_WINDOW_SIM = poppy sim --top $(POWER_BENCH_TOP) --threads $(THREADS) -nospecify \
  $(addprefix -I,$(POWER_BENCH_INCLUDES)) +period_ns=$(POWER_PERIOD) -v $(CELL_MODELS) $(POWER_BENCH_FILES) \
  $(BENCH_MACRO_MODELS)

check-current-peak check-taps-peak:
	@test -s "$(POWER_PEAK_ENV)" || { echo "FAIL no runs in $(POWER_PEAK_ENV): run make power-peak"; exit 1; }
	@. ./$(POWER_PEAK_ENV) && test -n "$$runs" || { echo "FAIL $(POWER_PEAK_ENV) names no runs"; exit 1; }; \
	  status=0; for name in $$runs; do \
	    eval "currents=\$$currents_$$name layout=\$$def_$$name"; \
	    rm -f $(addprefix $(GRID_PEAK_BUILD)/$$name/,$(if $(filter check-current-peak,$@),current_density.log,tap_current.log tap_current.txt)); \
	    echo "run $$name: $$currents on $$layout"; \
	    $(MAKE) --no-print-directory $(@:-peak=) GRID_CURRENTS=$$currents GRID_DEF=$$layout \
	      CHECK_BUILD=$(GRID_PEAK_BUILD)/$$name HANDOFF_TAPS=$(GRID_PEAK_BUILD)/$$name/tap_current.txt || status=1; \
	  done; exit $$status

# HAND-OFF VIEWS
# The views of HANDOFF_DIR are held to the routed database, and no stage is rebuilt for them.
# MODEL_<corner> puts another Liberty file in place of that corner's model.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= slow typ fast
HANDOFF_TOLERANCE_NS := 0.010
HANDOFF_CHECKS := $(CHECK_BUILD)/handoff
HANDOFF_PINS := $(HANDOFF_CHECKS)/pins.tsv

handoff_model = $(or $(MODEL_$(1)),$(HANDOFF_DIR)/$(TOP)_$(1).lib)
handoff_timing = { FLOW_BUILD=$(FLOW_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) \
  TIMING_REPORT=$(HANDOFF_CHECKS)/timing_$(1).tsv TIMING_SPEF=$(HANDOFF_CHECKS)/extracted_$(1).spef \
  $(PNR) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/timing_$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_CHECKS)/timing_$(1).log; echo "FAIL the timer stopped at corner $(1)"; false; }; } \
  && python3 checks/handoff_timing.py --model $(call handoff_model,$(1)) \
  --sdc $(HANDOFF_DIR)/scratch/$(TOP)_func_$(1)_model.sdc --timing $(HANDOFF_CHECKS)/timing_$(1).tsv \
  --spef $(HANDOFF_DIR)/$(TOP)_$(1).spef --reference-spef $(HANDOFF_CHECKS)/extracted_$(1).spef \
  --rows $(HANDOFF_CHECKS)/arcs_$(1).tsv --tolerance $(HANDOFF_TOLERANCE_NS) | tee $(HANDOFF_CHECKS)/compare_$(1).log

# CHIP-LEVEL HARNESS
# The block in a small top with the fabric's and the streams' registers, timed under the
# chip-side SDC once around the corner's model and once around the routed netlist with the
# corner's SPEF (checks/chip_harness.*). Both views of a corner run side by side.
HARNESS := $(HANDOFF_CHECKS)/harness.v
HARNESS_TOP := $(TOP)_harness
harness_view = FLOW_BUILD=$(FLOW_BUILD) HARNESS_CORNER=$(1) HARNESS_VIEW=$(2) HARNESS_TOP=$(HARNESS_TOP) \
  HARNESS_VERILOG=$(HARNESS) HARNESS_REPORT=$(HANDOFF_CHECKS)/harness_$(2)_$(1).tsv \
  HARNESS_MODEL=$(call handoff_model,$(1)) HARNESS_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
  HARNESS_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef HARNESS_BLOCK_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc \
  $(PNR) checks/chip_harness.tcl > $(HANDOFF_CHECKS)/harness_$(2)_$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_CHECKS)/harness_$(2)_$(1).log; echo "FAIL the harness stopped: $(2) at corner $(1)"; false; }
harness_timing = { $(call harness_view,$(1),model) & model=$$!; $(call harness_view,$(1),netlist) || netlist=1; \
  wait $$model && [ -z "$$netlist" ]; } \
  && python3 checks/chip_harness_compare.py --model $(HANDOFF_CHECKS)/harness_model_$(1).tsv \
  --netlist $(HANDOFF_CHECKS)/harness_netlist_$(1).tsv --tolerance $(HANDOFF_TOLERANCE_NS) \
  --sdc checks/chip_harness.sdc --doc doc/integration.rst --rows $(HANDOFF_CHECKS)/harness_$(1).tsv \
  | tee $(HANDOFF_CHECKS)/harness_$(1).log

.PHONY: check-handoff-timing handoff-pins check-abstract pin-table

check-handoff-timing:
	@mkdir -p $(HANDOFF_CHECKS)
	@python3 checks/chip_harness.py --netlist $(HANDOFF_DIR)/$(TOP).v --block $(TOP) --top $(HARNESS_TOP) \
	  --output $(HARNESS)
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(corner)) || status=1; \
	  $(call harness_timing,$(corner)) || status=1;) exit $$status

handoff-pins:
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call logged,$(HANDOFF_CHECKS)/pins.log,FLOW_BUILD=$(FLOW_BUILD) PIN_DUMP=$(HANDOFF_PINS) $(PNR) checks/abstract_pins.tcl)

check-abstract: handoff-pins
	@$(call logged,$(HANDOFF_CHECKS)/abstract.log,python3 checks/abstract_pins.py --pins $(HANDOFF_PINS) \
	  --released flow/pins_release_1_2.tsv \
	  --lef $(HANDOFF_DIR)/$(TOP).lef)

pin-table: handoff-pins
	@$(call logged,$(HANDOFF_CHECKS)/pin_table.log,python3 checks/abstract_pins.py --pins $(HANDOFF_PINS) \
	  --table doc/pin_table.rst --source $(FLOW_BUILD)/final.odb)

# LOCKSTEP WITH RELEASE 1.4
# Every bench run of design.json on the patched copy of release 1.5 (make source), with the RTL
# of release 1.4 beside it in the same simulation, every module renamed to ref_*
# (checks/lockstep). Every output port and every register word must agree in every cycle,
# except for the changes of releases 1.4.1 and 1.5 that lockstep_check.sv states. It compares
# exactly what each statement leaves the same. The RTL, the bench and the checkers are copied
# to the log folder first, so that every run sees the same files while they are edited.
#
# The check must fail on each patch of checks/lockstep, applied to a copy of LOCKSTEP_RTL:
#   make check-lockstep LOCKSTEP_MUTANT=checks/lockstep/busy_without_written_start_mutant.patch
# LOCKSTEP_EXACT=1 applies no stated change, so every run must fail there on the patched RTL.
# LOCKSTEP_RTL and LOCKSTEP_BENCH can name other folders with the same files as the patched
# copy. A run is one entry of the design file's plusargs, named by its tests joined with +
# (bist_fault+bist_schedule). LOCKSTEP_RUNS selects some of them.
LOCKSTEP_DESIGN := design.json
lockstep_field = $(shell python3 -c 'import json; d = json.load(open("$(LOCKSTEP_DESIGN)")); v = $(1); print(" ".join(v) if isinstance(v, list) else v)')

# Release 1.4 is tag v1.4. Its build takes rtl/ as it stands and its eco/ folder holds no
# patch, so none is applied (reference.py fails on a --patches folder with none).
LOCKSTEP_COMMIT := 444a072
LOCKSTEP_PATCHES :=

LOCKSTEP_RTL_FILES := $(call lockstep_field,d["files"])
LOCKSTEP_BENCH_FILES := $(call lockstep_field,d["bench"]["files"])
LOCKSTEP_BENCH_TOP := $(call lockstep_field,d["bench"]["top"])
LOCKSTEP_PERIOD := $(call lockstep_field,d["clocks"][0]["period_ns"])
LOCKSTEP_RTL_DIR := $(patsubst %/,%,$(sort $(dir $(LOCKSTEP_RTL_FILES))))
LOCKSTEP_BENCH_DIR := $(patsubst %/,%,$(sort $(dir $(LOCKSTEP_BENCH_FILES))))
LOCKSTEP_BENCH_INCLUDES := $(call lockstep_field,d["bench"]["inc"])
LOCKSTEP_COMMA := ,
LOCKSTEP_ENTRIES := $(call lockstep_field,[chr(44).join(entry.split()) for entry in d["bench"]["plusargs"]])
LOCKSTEP_ALL_RUNS := $(foreach entry,$(LOCKSTEP_ENTRIES),$(subst $(LOCKSTEP_COMMA)+then=,+,$(patsubst +test=%,%,$(entry))))

LOCKSTEP_RTL ?= $(LOCKSTEP_RTL_DIR)
LOCKSTEP_BENCH ?= $(LOCKSTEP_BENCH_DIR)
LOCKSTEP_RUNS ?= $(LOCKSTEP_ALL_RUNS)
LOCKSTEP_MUTANT ?=
LOCKSTEP_EXACT ?=
LOCKSTEP_BUILD ?= $(CHECK_BUILD)/lockstep

LOCKSTEP_MUTANT_NAME := $(basename $(notdir $(LOCKSTEP_MUTANT)))
LOCKSTEP_MUTANT_DIR := $(LOCKSTEP_BUILD)/mutant_$(LOCKSTEP_MUTANT_NAME)
LOCKSTEP_DUT_RTL := $(if $(LOCKSTEP_MUTANT),$(LOCKSTEP_MUTANT_DIR)/rtl,$(LOCKSTEP_RTL))
LOCKSTEP_LOGS := $(LOCKSTEP_BUILD)/runs$(if $(filter $(LOCKSTEP_RTL_DIR),$(LOCKSTEP_RTL)),,_$(notdir $(abspath $(LOCKSTEP_RTL))))$(if $(filter $(LOCKSTEP_BENCH_DIR),$(LOCKSTEP_BENCH)),,_$(notdir $(abspath $(LOCKSTEP_BENCH))))$(if $(LOCKSTEP_MUTANT),_$(LOCKSTEP_MUTANT_NAME))$(if $(LOCKSTEP_EXACT),_exact)

# Runs go side by side on one thread each, as many as THREADS allows.
LOCKSTEP_JOBS = $(THREADS)
LOCKSTEP_THREADS := 1
LOCKSTEP_TIMEOUT_S := 1800
LOCKSTEP_CHECKERS := reference_macros.sv lockstep_check.sv read_gate_check.sv
LOCKSTEP_SIM = timeout $(LOCKSTEP_TIMEOUT_S) poppy sim --top $(LOCKSTEP_BENCH_TOP) --threads $(LOCKSTEP_THREADS) \
  --build-threads $(LOCKSTEP_THREADS) --cache $(LOCKSTEP_LOGS)/cache -nospecify -I$(LOCKSTEP_LOGS)/tb +period_ns=$(LOCKSTEP_PERIOD) $(if $(LOCKSTEP_EXACT),+lockstep_exact) -v $(CELL_MODELS) \
  $(addprefix $(LOCKSTEP_LOGS)/tb/,$(notdir $(LOCKSTEP_BENCH_FILES))) $(BENCH_MACRO_MODELS) \
  $(addprefix $(LOCKSTEP_LOGS)/rtl/,$(notdir $(LOCKSTEP_RTL_FILES))) -f $(LOCKSTEP_LOGS)/reference/files.f \
  $(addprefix $(LOCKSTEP_LOGS)/check/,$(LOCKSTEP_CHECKERS))

.PHONY: check-lockstep

check-lockstep: $(PATCHED_SRC)/patched.sha256
	@rm -rf $(LOCKSTEP_LOGS) && mkdir -p $(LOCKSTEP_LOGS)/rtl $(LOCKSTEP_LOGS)/tb $(LOCKSTEP_LOGS)/check
	@test -n "$(LOCKSTEP_ALL_RUNS)" || { echo "FAIL $(LOCKSTEP_DESIGN) names no bench runs"; exit 1; }
	@for entry in $(LOCKSTEP_ENTRIES); do echo "$$entry" | grep -qE '^\+test=\w+(,\+then=\w+)*$$' \
	  || { echo "FAIL bench run not of the form +test=NAME [+then=NAME]: $$entry" | tr , ' '; exit 1; }; done
	@test -n "$(LOCKSTEP_RUNS)" && test -z "$(filter-out $(LOCKSTEP_ALL_RUNS),$(LOCKSTEP_RUNS))" \
	  || { echo "FAIL LOCKSTEP_RUNS ($(LOCKSTEP_RUNS)) are not runs of $(LOCKSTEP_DESIGN)"; exit 1; }
	@test $(words $(LOCKSTEP_RTL_DIR)) = 1 || { echo "FAIL the RTL of $(LOCKSTEP_DESIGN) is not in one folder ($(LOCKSTEP_RTL_DIR))"; exit 1; }
	@test "$(LOCKSTEP_BENCH_INCLUDES)" = "$(LOCKSTEP_BENCH_DIR)" \
	  || { echo "FAIL the bench's files ($(LOCKSTEP_BENCH_DIR)) and includes ($(LOCKSTEP_BENCH_INCLUDES)) are not one folder"; exit 1; }
	@if [ -n "$(LOCKSTEP_MUTANT)" ]; then \
	  rm -rf $(LOCKSTEP_MUTANT_DIR) && mkdir -p $(LOCKSTEP_MUTANT_DIR)/rtl \
	  && cp $(addprefix $(LOCKSTEP_RTL)/,$(notdir $(LOCKSTEP_RTL_FILES))) $(LOCKSTEP_MUTANT_DIR)/rtl/ \
	  && patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(LOCKSTEP_MUTANT_DIR) < "$(LOCKSTEP_MUTANT)" \
	  || { echo "FAIL $(LOCKSTEP_MUTANT) does not apply to $(LOCKSTEP_RTL)"; exit 1; }; fi
	@cp $(addprefix $(LOCKSTEP_DUT_RTL)/,$(notdir $(LOCKSTEP_RTL_FILES))) $(LOCKSTEP_LOGS)/rtl/
	@cp $(wildcard $(LOCKSTEP_BENCH)/*.sv $(LOCKSTEP_BENCH)/*.svh) $(LOCKSTEP_LOGS)/tb/
	@cp $(addprefix checks/lockstep/,$(LOCKSTEP_CHECKERS)) $(LOCKSTEP_LOGS)/check/
	@cp $(LOCKSTEP_DESIGN) $(LOCKSTEP_LOGS)/design.json
	@cd $(LOCKSTEP_LOGS) && sha256sum design.json rtl/* tb/* check/* > sources.sha256
	@cases=$$(grep -oE '^\s*"\w+":' $(LOCKSTEP_LOGS)/tb/$(LOCKSTEP_BENCH_TOP).sv | tr -d ' ":' | sort -u | xargs); \
	  runs=$$(printf '%s\n' $(LOCKSTEP_ALL_RUNS) | tr + '\n' | sort -u | xargs); \
	  [ -n "$$cases" ] && [ "$$cases" = "$$runs" ] \
	  || { echo "FAIL the bench's runs ($$cases) are not those of $(LOCKSTEP_DESIGN) ($$runs)"; exit 1; }
	@python3 checks/lockstep/reference.py --commit $(LOCKSTEP_COMMIT) $(if $(LOCKSTEP_PATCHES),--patches $(LOCKSTEP_PATCHES)) \
	  --out $(LOCKSTEP_LOGS)/reference
	@printf '%s\n' $(LOCKSTEP_RUNS) | xargs -P $(LOCKSTEP_JOBS) -I {} bash -c 'start=$$(date +%s%N); \
	  $(LOCKSTEP_SIM) +test=$$(echo {} | sed "s/+/ +then=/g") > $(LOCKSTEP_LOGS)/{}.log 2>&1; code=$$?; \
	  echo "$$code $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(LOCKSTEP_LOGS)/{}.status'
	@status=0; failed=0; for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_LOGS)/$$run.log; \
	  if [ ! -s $$log ] || [ ! -s $(LOCKSTEP_LOGS)/$$run.status ]; then \
	    echo "FAIL $$run: no log in $(LOCKSTEP_LOGS)"; status=1; failed=$$((failed + 1)); continue; fi; \
	  read code ms < $(LOCKSTEP_LOGS)/$$run.status; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$ms / 1000 }"); \
	  problems=""; \
	  [ "$$code" = 0 ] || problems="$$problems, exit $$code$$([ "$$code" != 124 ] || echo ' (time-out)')"; \
	  ! grep -q 'FAIL' $$log || problems="$$problems, $$(grep -c 'FAIL' $$log) FAIL lines"; \
	  ! grep -qE '(^|: )(error|fatal|Error|Fatal|ERROR|FATAL)\b' $$log || problems="$$problems, error lines"; \
	  grep -q '^BENCH PASS' $$log || problems="$$problems, no bench pass line"; \
	  grep -q '^LOCKSTEP PASS' $$log || problems="$$problems, no lockstep pass line"; \
	  grep -q '^LOCKSTEP INFO stated fields' $$log || problems="$$problems, no line on the stated fields"; \
	  if [ -z "$$problems" ]; then \
	    echo "PASS $$run: $$(sed -n 's/^LOCKSTEP PASS //p' $$log), $$seconds s"; \
	    sed -n 's/^LOCKSTEP INFO \(stated fields\)/  \1/p' $$log; \
	  else \
	    echo "FAIL $$run: $${problems#, }, $$seconds s, log $$log"; \
	    { grep -m 8 -E 'FAIL|error|fatal|Error|Fatal|ERROR|FATAL' $$log || tail -n 5 $$log; } | sed 's/^/  /'; \
	    status=1; failed=$$((failed + 1)); \
	  fi; \
	done > $(LOCKSTEP_LOGS)/summary.log; \
	if [ $$status = 0 ]; then echo "LOCKSTEP PASS all $(words $(LOCKSTEP_RUNS)) runs$(if $(LOCKSTEP_EXACT), with no stated change applied)"; \
	else echo "LOCKSTEP FAIL $$failed of $(words $(LOCKSTEP_RUNS)) runs"; fi >> $(LOCKSTEP_LOGS)/summary.log; \
	cat $(LOCKSTEP_LOGS)/summary.log; exit $$status
