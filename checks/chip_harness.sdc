# CHIP-SIDE CONSTRAINTS OF THE HARNESS
# The lines that doc/integration.rst (Clocks) gives the chip for the block's clocks, with the
# block instantiated as u_enc. They hold for the timing model and for the routed netlist alike,
# and name no exception.

# CHIP CLOCKS
create_clock -name clk_core -period 6.25 [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
# The block's register clock leaves on its cfg_clk pin. It is clk_core divided by two, high
# for the high phase of every second clk_core cycle. The AXI4-Lite fabric runs on it.
create_generated_clock -name cfg_clk -source [get_pins u_enc/clk_core] -master_clock clk_core \
  -edges {1 2 5} [get_pins u_enc/cfg_clk]
set_clock_uncertainty -setup 0.43 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]
set_propagated_clock [all_clocks]

# MODE
# Operation: scan and the reset bypass off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# HARNESS ENVIRONMENT
# The clock's transition at the block's pin, and the on-chip variation that the block was
# signed off with, on every cell and net.
set_input_transition 0.1 [get_ports clk_core]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
