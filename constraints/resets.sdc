# SYNCHRONIZED RESETS
# Each synchronizer's output clears its domain just after one clk_core edge, and what the clears
# change reaches other registers, ports and macros within that cycle. The timer skips
# clear-to-output arcs by default, so they are switched on below and these paths are timed as
# data. The clears are found first by following the reset net through its buffers, inverters
# and the test bypass multiplexer.
proc reset_clears {flop_pattern} {
  set flop [get_cells -hierarchical $flop_pattern]
  set front [get_pins -of_objects $flop -filter "direction == output"]
  set clears {}
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $load name] eq "RESET_B"} {
          lappend clears $load
        } elseif {[string match {sg13g2_buf_*} [get_property $cell ref_name]]
                  || [string match {sg13g2_inv_*} [get_property $cell ref_name]]
                  || [string match {sg13g2_mux2_*} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return $clears
}

proc cleared_inputs {clears} {
  set cells [get_cells -of_objects $clears]
  return [get_pins -of_objects $cells -filter "direction == input && name != RESET_B && name != CLK"]
}

set core_clears [reset_clears u_clock_reset.u_core_sync.q*]
set cfg_clears [reset_clears u_clock_reset.u_cfg_sync.q*]

set ::sta_preset_clear_arcs_enabled 1

# A register that the same reset clears ignores these paths. They start at the edge at which
# the synchronizer's output falls and end at the next one. The register's own clear falls
# before that next edge, as its recovery check bounds, and holds it at its reset value from
# then until the release, whatever its inputs do. The cfg clears end on clk_cfg registers.
set_false_path -through $core_clears -to [cleared_inputs $core_clears]
set_false_path -through $cfg_clears -to [cleared_inputs $cfg_clears]

# The AXI4-Lite master is in reset whenever rst_cfg_n is asserted, from the pin on, and takes
# nothing from the port while the synchronized reset clears the slave's outputs two clk_core
# edges later. Those fall at a clk_core edge that need not be a cfg_clk edge.
set_false_path -through $cfg_clears -to [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid s_axil_rdata[*]}]

# The lockup latches between the domains' chain segments feed only scan data inputs, which no
# register selects while scan_en is 0.
set lockups [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_dllrq_1"]
if {[llength $lockups] > 0} {
  set_false_path -through [concat $core_clears $cfg_clears] -to [get_pins -of_objects $lockups -filter "name == D"]
}
