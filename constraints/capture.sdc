set core_period 50.0
set cfg_edges {1 2 3}
source constraints/clocks.sdc

# MODE
# test_mode holds the clk_cfg gate open, so clk_cfg follows clk_core. With scan_en low every
# scan flop takes its functional input, and each clock gate opens on its functional enable.
set_case_analysis 1 [get_ports test_mode]

# PORTS
# Every port, scan_en included, is timed at 40% of the capture period.
source constraints/environment.sdc
set sensor_budget [expr {0.4 * $core_period}]
set output_budget $sensor_budget
set axil_budget $sensor_budget
set test_budget $sensor_budget
source constraints/interfaces.sdc

# RESETS
# test_mode routes each reset pin past its synchronizer straight to the clears of its domain,
# so the tester's resets are timed like the other test inputs, with recovery and removal at
# every clear. The layout mends removal on the bypass leg ahead of the multiplexer, which func
# never passes.
port_budget $core_outside $test_budget {rst_core_n rst_cfg_n}
