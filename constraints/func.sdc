source constraints/grade.sdc
set core_period $grade_period
set cfg_edges {1 2 5}
source constraints/clocks.sdc

# MODE
# In operation the reset bypass and the scan shift path are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# RESETS
# Both reset pins are asynchronous and enter two-flop synchronizers on
# clk_core, so they are bounded to one core period and their hold check is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
source constraints/resets.sdc

# PORTS
source constraints/environment.sdc
set sensor_budget 2.9
set output_budget 3.2
set axil_budget 7.8
set test_budget [expr {0.4 * $core_period}]
source constraints/interfaces.sdc
