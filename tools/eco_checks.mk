# Uses the variables of tools/tools.mk and tools/checks.mk, and ECO_SRC and ECO_RTL_FILES of the Makefile.

# BIST SCHEDULE OF THE ECO
# The bench's bist_schedule run on the patched copy of the RTL, or on the netlist that
# SCHEDULE_NETLIST names. The mutants of eco/mutants are each applied to a copy of the patched
# RTL, and every one of them must fail the run. A mutant counts as caught only where the bench
# prints BENCH FAIL, so a copy that does not build or a simulation that stops by itself is an error.
SCHEDULE_BUILD := $(CHECK_BUILD)/eco_schedule
SCHEDULE_NETLIST ?=
SCHEDULE_RUN := +test=bist_schedule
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
