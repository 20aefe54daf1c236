source /opt/signoff/sdc.tcl

proc port_budget {outside delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -min 0.0 $inputs
    set_input_delay {*}$outside -max $delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -min 0.0 $outputs
    set_output_delay {*}$outside -max $delay $outputs
  }
}

set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival cfg_clk]

# SENSOR STREAM
port_budget $core_outside $sensor_budget s_axis_*

# OUTPUT STREAM
port_budget $core_outside $output_budget m_axis_*

# AXI4-LITE
port_budget $cfg_outside $axil_budget s_axil_*

# TEST
port_budget $core_outside $test_budget {test_mode scan_en scan_in* scan_out*}
