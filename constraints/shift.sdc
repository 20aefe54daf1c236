set core_period 50.0
set cfg_edges {1 2 3}
source constraints/clocks.sdc

# MODE
# The clk_cfg gate is held open by test_mode, so clk_cfg follows clk_core, and
# every scan flop takes its shift input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# RESETS
# The tester holds both resets released while the chains shift, and test_mode
# routes the pins straight to every asynchronous clear.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# PORTS
# Every port is timed at 40% of the shift period.
source constraints/environment.sdc
set sensor_budget [expr {0.4 * $core_period}]
set output_budget $sensor_budget
set axil_budget $sensor_budget
set test_budget $sensor_budget
source constraints/interfaces.sdc
