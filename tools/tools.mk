# THREADS        threads for every tool run
# SYNTH_NETLIST  synthesized netlist; rebuilt when the content of the RTL, design.json,
#                tools/synth.tcl or constraints/ changes
# PNR            runs one layout script: $(PNR) flow/STAGE.tcl, inputs and outputs in the environment
# SIM_RTL        runs the bench on the RTL: $(SIM_RTL) +test=NAME
# SIM_NETLIST    runs the bench on a netlist: $(SIM_NETLIST) NETLIST.v +test=NAME
# equiv          proves $(EQUIV_NETLIST), which the Makefile sets, equal to the RTL

THREADS ?= 4

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); v = $(1); print(" ".join(v) if isinstance(v, list) else v)')
TOP := $(call design_field,d["top"])
RTL_FILES := $(call design_field,d["files"])
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_INCLUDES := $(addprefix -I,$(call design_field,d["bench"]["inc"]))
BENCH_TOP := $(call design_field,d["bench"]["top"])
CORE_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
MACRO_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# SYNTHESIS
SYN_DIR := build/syn
SYNTH_NETLIST := $(SYN_DIR)/masthead_enc.v
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl $(sort $(wildcard constraints/*.sdc))

# The digest file changes only when an input's content does, so a fresh
# checkout or a touched file does not start synthesis again.
$(SYN_DIR)/inputs.sha256: .tools-digest-check
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYN_DIR)/inputs.sha256
	rm -rf $(SYN_DIR)/stages
	rm -f $@
	THREADS=$(THREADS) gatesyn tools/synth.tcl $(SYN_DIR) $(TOP) $(RTL_FILES) 2> $(SYN_DIR)/synth.log \
	  || { tail -n 20 $(SYN_DIR)/synth.log; exit 1; }

.PHONY: .tools-digest-check

# UNIT SIZES
# The same synthesis with the units kept as modules, for the size table of the specification.
UNITS_DIR := build/syn_units
SIZE_UNITS := tile_coder zero_run_scanner merge_buffer strip distributor merger axil_regs mbist_control clock_reset
.PHONY: synth-units
synth-units:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	SYNTH_KEEP_UNITS="$(SIZE_UNITS)" THREADS=$(THREADS) gatesyn tools/synth.tcl $(UNITS_DIR) $(TOP) $(RTL_FILES) \
	  2> $(UNITS_DIR)/synth.log || { tail -n 20 $(UNITS_DIR)/synth.log; exit 1; }
	python3 flow/unit_cells.py $(UNITS_DIR)/$(TOP).v --top $(TOP) | tee $(UNITS_DIR)/units.rpt

# LAYOUT
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
SIM_COMMON := poppy sim --top $(BENCH_TOP) --threads $(THREADS) -nospecify $(BENCH_INCLUDES) +period_ns=$(CORE_PERIOD)
# The bench takes the project's macro models, which can fail a read for the BIST runs.
BENCH_MACRO_MODELS := tb/models/macro_probe.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
  tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RTL := $(SIM_COMMON) -v $(CELL_MODELS) $(BENCH_FILES) $(BENCH_MACRO_MODELS) $(RTL_FILES)
SIM_NETLIST := $(SIM_COMMON) -v $(CELL_MODELS) $(BENCH_FILES) $(BENCH_MACRO_MODELS)

# EQUIVALENCE
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	THREADS=$(THREADS) tclsh tools/eqcheck/equiv.tcl $(EQUIV_NETLIST) build/equiv $(SYN_DIR)/stages $(TOP) $(RTL_FILES)
