# Uses the variables of tools/tools.mk and tools/checks.mk.

# BIST RUNS
# Every simulation of the bench, one for each entry of design.json's plusargs, on the patched
# copy's RTL or on the netlist that SCHEDULE_NETLIST names; an entry's plusargs are joined by
# commas in BIST_RUNS. The mutants of checks/mutants (release 1.4), of eco/mutants (release
# 1.4.1, less the revision mutant, whose revision 0 release 1.5's revision 2 replaces) and of
# eco/release_1_5/mutants are each applied to a copy of the patched RTL, and every one of them
# must fail the runs named on its "runs:" line. A mutant counts as caught only where the bench
# prints BENCH FAIL or poppy reports a failed assertion ([ProcAssertFail], after which it runs
# on), so a copy that does not build or a simulation that stops by itself is an error. A failed
# assertion also fails an unmutated run, as in sign-off's bench.
SCHEDULE_BUILD := $(CHECK_BUILD)/bist_runs
SCHEDULE_NETLIST ?=
BIST_RUNS ?= $(call design_field,[chr(44).join(entry.split()) for entry in d["bench"]["plusargs"]])
SCHEDULE_TIMEOUT_S := 900
SCHEDULE_MUTANTS := $(sort $(wildcard checks/mutants/*.patch)) \
  $(filter-out eco/mutants/revision_left_at_zero.patch,$(sort $(wildcard eco/mutants/*.patch))) \
  $(sort $(wildcard eco/release_1_5/mutants/*.patch))
SCHEDULE_TAG = $(if $(SCHEDULE_NETLIST),$(subst /,_,$(patsubst build/%.v,%,$(SCHEDULE_NETLIST))),rtl)

BIST_SIM = timeout $(SCHEDULE_TIMEOUT_S) poppy sim --top $(BENCH_TOP) --threads $(THREADS) -nospecify \
  $(BENCH_INCLUDES) +period_ns=$(CORE_PERIOD) -v $(CELL_MODELS) $(BENCH_FILES) $(BENCH_MACRO_MODELS)

define bist_runs
	@mkdir -p $(1)
	@test -z "$(SCHEDULE_NETLIST)" || test -s "$(SCHEDULE_NETLIST)" || { echo "FAIL no netlist $(SCHEDULE_NETLIST)"; exit 1; }
	@status=0; for run in $(4); do \
	  log=$(1)/$(5)_$$(echo $$run | sed 's/+test=//; s/,+then=/+/g').log; \
	  start=$$(date +%s); \
	  $(2) $(3) $$(echo $$run | tr , ' ') > $$log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|\[ProcAssertFail\]' $$log; then echo "PASS $$run ($$seconds s)"; \
	  else echo "FAIL $$run ($$seconds s), log $$log"; grep -m 5 'FAIL\|rror' $$log || tail -n 5 $$log; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "BIST RUNS PASS $(or $(SCHEDULE_NETLIST),$(6))"; else echo "BIST RUNS FAIL"; fi; exit $$status
endef

# Each mutant applied to a copy of a folder's rtl/ and run on its runs:
# $(call bist_mutant_runs,MUTANTS,FOLDER,RTL PARENT,SIMULATOR,ORIGIN)
define bist_mutant_runs
	@test -n "$(1)" || { echo "FAIL no mutant in $(5)"; exit 1; }
	@status=0; for patch in $(1); do \
	  name=$$(basename $$patch .patch); copy=$(2)/mutants/$$name; \
	  runs=$$(sed -n 's/^runs: *//p' $$patch); \
	  if [ -z "$$runs" ]; then echo "ERROR $$name: no runs: line"; status=1; continue; fi; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(3)rtl $$copy/; \
	  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $$copy < $$patch; then \
	    echo "ERROR $$name: the patch does not apply to $(3)rtl/"; status=1; continue; fi; \
	  caught=""; verdicts=0; for run in $$runs; do \
	    log=$$copy/$$(echo $$run | sed 's/+test=//; s/,+then=/+/g').log; \
	    $(4) $(addprefix $$copy/,$(SOURCE_RTL_FILES)) $$(echo $$run | tr , ' ') > $$log 2>&1 || true; \
	    if grep -q '^BENCH FAIL' $$log; then caught="$$run: $$(grep -m 1 '^BENCH FAIL' $$log)"; break; \
	    elif grep -q '\[ProcAssertFail\]' $$log; then \
	      caught="$$run: $$(grep -m 1 -A 1 '\[ProcAssertFail\]' $$log | tr -s ' \n' ' ')"; break; \
	    elif grep -q '^BENCH PASS' $$log; then verdicts=$$((verdicts + 1)); \
	    else echo "ERROR $$name: no verdict in $$log"; tail -n 5 $$log; status=1; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "CAUGHT $$name by $$caught"; \
	  elif [ $$verdicts -gt 0 ]; then echo "SURVIVED $$name ($$copy)"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "BIST MUTANTS PASS, every mutant of $(5) caught"; \
	else echo "BIST MUTANTS FAIL"; fi; exit $$status
endef

.PHONY: bist-runs bist-mutants

bist-runs: $(PATCHED_SRC)/patched.sha256
	$(call bist_runs,$(SCHEDULE_BUILD),$(BIST_SIM),$(or $(SCHEDULE_NETLIST),$(RTL_FILES)),$(BIST_RUNS),$(SCHEDULE_TAG),RTL)

# The unmutated runs go first, since a mutant that fails a run that fails anyway shows nothing.
bist-mutants: override SCHEDULE_NETLIST :=
bist-mutants: bist-runs
	$(call bist_mutant_runs,$(SCHEDULE_MUTANTS),$(SCHEDULE_BUILD),$(PATCHED_SRC)/,$(BIST_SIM),checks/mutants eco/mutants eco/release_1_5/mutants)

# WORST SETUP PATH
# The worst clk_core setup path of a routed layout cell by cell, and the next ten endpoints,
# at the slow corner with the extraction and the effective constraints of a sign-off run of
# that same layout. A cell is a start cell where the layout of PATH_FROZEN_DEF holds it
# unchanged, the base layout of an ECO.
PATH_FLOW ?= build/flow
PATH_SIGNOFF ?= build/signoff/masthead_enc
PATH_MODE ?= func
PATH_BUILD := build/path_report
PATH_OUTPUT ?= $(PATH_BUILD)/path_$(PATH_MODE).rst
PATH_CORNER := slow_1p08V_125C
PATH_TABLE = $(PATH_BUILD)/path_$(PATH_MODE).tsv
PATH_FROZEN_DEF ?= build/flow/final.def

.PHONY: path-report
path-report:
	@mkdir -p $(PATH_BUILD)
	@rm -f $(PATH_TABLE)
	@FLOW_BUILD=$(PATH_FLOW) PATH_SPEF=$(PATH_SIGNOFF)/parasitics/$(PATH_CORNER).spef \
	  PATH_SDC=$(PATH_SIGNOFF)/timing/$(PATH_MODE)/$(PATH_CORNER)/effective.sdc PATH_TABLE=$(PATH_TABLE) \
	  $(PNR) eco/path_report.tcl > $(PATH_BUILD)/timing_$(PATH_MODE).log 2>&1 \
	  || { tail -n 20 $(PATH_BUILD)/timing_$(PATH_MODE).log; echo "FAIL path report: the timing run stopped"; exit 1; }
	@test -s $(PATH_TABLE) || { echo "FAIL path report: no table in $(PATH_TABLE)"; exit 1; }
	python3 eco/path_report.py --table $(PATH_TABLE) --frozen-def $(PATH_FROZEN_DEF) \
	  --signoff-report $(PATH_SIGNOFF)/timing/$(PATH_MODE)/$(PATH_CORNER)/setup.rpt \
	  --target path-report --mode $(PATH_MODE) --corner $(PATH_CORNER) --output $(PATH_OUTPUT)
