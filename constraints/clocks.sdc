# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_CFG
# The register clock is the output of the clk_cfg gate, whose enable flop
# toggles every clk_core cycle. It is a generated clock on that pin, so both
# domains share one root and are timed against each other.
set cfg_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_cfg_gate*]
set cfg_gate_out [get_pins -of_objects $cfg_gate -filter "direction == output"]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges $cfg_edges $cfg_gate_out
set_clock_uncertainty -setup 0.43 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# CFG_CLK
# The AXI4-Lite fabric is clocked from the cfg_clk pin, so the forwarded clock
# is generated on that output port and the register budgets count from it.
create_generated_clock -name cfg_clk -source $cfg_gate_out -master_clock clk_cfg -divide_by 1 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.43 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
