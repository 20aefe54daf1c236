# Uses the variables of tools/tools.mk and tools/checks.mk, and ECO_SRC and ECO_RTL_FILES of the Makefile.

# BIST SCHEDULE OF THE ECO
# The bench's bist_schedule run, followed by its bist_handover run, on the patched copy of the
# RTL or on the netlist that SCHEDULE_NETLIST names. The schedule run sees the hand-over of a
# held start only by its cycles, with no beat offered. The hand-over run has a frame's first beat
# taken in the released cycle and checks that frame and the held command. The mutants of
# eco/mutants are each applied to a copy of the patched RTL, and every one of them must fail the
# run. A mutant counts as caught only where the bench prints BENCH FAIL, so a copy that does not
# build or a simulation that stops by itself is an error.
SCHEDULE_BUILD := $(CHECK_BUILD)/eco_schedule
SCHEDULE_NETLIST ?=
SCHEDULE_RUN := +test=bist_schedule +then=bist_handover
SCHEDULE_TIMEOUT_S := 900
SCHEDULE_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
SCHEDULE_LOG = $(SCHEDULE_BUILD)/$(if $(SCHEDULE_NETLIST),$(subst /,_,$(patsubst build/%.v,%,$(SCHEDULE_NETLIST))),rtl).log

ECO_BENCH_FILES = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
ECO_BENCH_INCLUDES = $(patsubst -Itb%,-I$(ECO_SRC)/tb%,$(BENCH_INCLUDES))
ECO_SIM = timeout $(SCHEDULE_TIMEOUT_S) poppy sim --top $(BENCH_TOP) --threads $(THREADS) -nospecify \
  $(ECO_BENCH_INCLUDES) +period_ns=$(CORE_PERIOD) -v $(CELL_MODELS) $(ECO_BENCH_FILES) $(BENCH_MACRO_MODELS)

.PHONY: eco-schedule eco-schedule-mutants

eco-schedule: $(ECO_SRC)/patched.sha256
	@mkdir -p $(SCHEDULE_BUILD)
	@test -z "$(SCHEDULE_NETLIST)" || test -s "$(SCHEDULE_NETLIST)" || { echo "FAIL no netlist $(SCHEDULE_NETLIST)"; exit 1; }
	@$(call logged,$(SCHEDULE_LOG),$(ECO_SIM) $(or $(SCHEDULE_NETLIST),$(ECO_RTL_FILES)) $(SCHEDULE_RUN))
	@grep -q '^BENCH PASS' $(SCHEDULE_LOG) && ! grep -q 'BENCH FAIL' $(SCHEDULE_LOG) \
	  || { echo "FAIL no pass line in $(SCHEDULE_LOG)"; exit 1; }
	@echo "ECO SCHEDULE PASS $(or $(SCHEDULE_NETLIST),patched RTL)"

# The unmutated run goes first, since a mutant that fails a run that fails anyway shows nothing.
eco-schedule-mutants: override SCHEDULE_NETLIST :=
eco-schedule-mutants: eco-schedule
	@test -n "$(SCHEDULE_MUTANTS)" || { echo "FAIL no mutant in eco/mutants"; exit 1; }
	@status=0; for patch in $(SCHEDULE_MUTANTS); do \
	  name=$$(basename $$patch .patch); copy=$(SCHEDULE_BUILD)/mutants/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/; \
	  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $$copy < $$patch; then \
	    echo "ERROR $$name: the patch does not apply to $(ECO_SRC)"; status=1; continue; fi; \
	  $(ECO_SIM) $(patsubst $(ECO_SRC)/%,$$copy/%,$(ECO_RTL_FILES)) $(SCHEDULE_RUN) > $$copy/sim.log 2>&1 || true; \
	  if grep -q '^BENCH FAIL' $$copy/sim.log; then echo "CAUGHT $$name: $$(grep -m 1 '^BENCH FAIL' $$copy/sim.log)"; \
	  elif grep -q '^BENCH PASS' $$copy/sim.log; then echo "SURVIVED $$name ($$copy/sim.log)"; status=1; \
	  else echo "ERROR $$name: no verdict in $$copy/sim.log"; tail -n 5 $$copy/sim.log; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "ECO SCHEDULE MUTANTS PASS, every mutant caught"; \
	else echo "ECO SCHEDULE MUTANTS FAIL"; fi; exit $$status

# WORST SETUP PATH OF THE ECO
# The worst clk_core setup path of a routed layout cell by cell, and the next ten endpoints,
# at the slow corner with the extraction and the effective constraints of a sign-off run of
# that same layout. A cell is a start cell where the release 1.2 layout holds it unchanged.
PATH_FLOW ?= build/eco/flow
PATH_SIGNOFF ?= build/signoff/masthead_enc_eco
PATH_MODE ?= func
PATH_BUILD := build/path_report
PATH_OUTPUT ?= $(PATH_BUILD)/path_$(PATH_MODE).rst
PATH_CORNER := slow_1p08V_125C
PATH_TABLE = $(PATH_BUILD)/path_$(PATH_MODE).tsv
PATH_FROZEN_DEF := build/flow/final.def

.PHONY: eco-path-report
eco-path-report:
	@mkdir -p $(PATH_BUILD)
	@rm -f $(PATH_TABLE)
	@echo "$(FROZEN_DEF_SHA256)  $(PATH_FROZEN_DEF)" | sha256sum --check --quiet \
	  || { echo "FAIL path report: $(PATH_FROZEN_DEF) is not the release 1.2 layout"; exit 1; }
	@FLOW_BUILD=$(PATH_FLOW) PATH_SPEF=$(PATH_SIGNOFF)/parasitics/$(PATH_CORNER).spef \
	  PATH_SDC=$(PATH_SIGNOFF)/timing/$(PATH_MODE)/$(PATH_CORNER)/effective.sdc PATH_TABLE=$(PATH_TABLE) \
	  $(PNR) eco/path_report.tcl > $(PATH_BUILD)/timing_$(PATH_MODE).log 2>&1 \
	  || { tail -n 20 $(PATH_BUILD)/timing_$(PATH_MODE).log; echo "FAIL path report: the timing run stopped"; exit 1; }
	@test -s $(PATH_TABLE) || { echo "FAIL path report: no table in $(PATH_TABLE)"; exit 1; }
	python3 eco/path_report.py --table $(PATH_TABLE) --frozen-def $(PATH_FROZEN_DEF) \
	  --signoff-report $(PATH_SIGNOFF)/timing/$(PATH_MODE)/$(PATH_CORNER)/setup.rpt \
	  --target eco-path-report --mode $(PATH_MODE) --corner $(PATH_CORNER) --output $(PATH_OUTPUT)
