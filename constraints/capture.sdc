set core_period 50.0
set cfg_edges {1 2 3}
source constraints/clocks.sdc

# MODE
# test_mode holds the clk_cfg gate open, so clk_cfg follows clk_core. With scan_en low every
# scan flop takes its functional input, and each clock gate opens on its functional enable.
set_case_analysis 1 [get_ports test_mode]

# RESETS
# The tester holds both resets released while it captures, as it does while the chains shift.
# test_mode routes the pins straight to every asynchronous clear, and a timed pin there would
# add removal checks whose repair sits on the functional reset tree.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n}]

# PORTS
# Every port, scan_en included, is timed at 40% of the capture period.
source constraints/environment.sdc
set sensor_budget [expr {0.4 * $core_period}]
set output_budget $sensor_budget
set axil_budget $sensor_budget
set test_budget $sensor_budget
source constraints/interfaces.sdc
