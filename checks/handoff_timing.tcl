source flow/setup.tcl
source $flow_dir/corners.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set report_file $::env(TIMING_REPORT)
set check_spef $::env(TIMING_SPEF)

# ARCS
# A few ports of each interface. Inputs are timed for setup and hold, outputs for their clock
# to output delay, and the forwarded clock for its delay from clk_core. The AXI4-Lite arcs are
# related to cfg_clk in the model, and the chip-level harness (checks/chip_harness.tcl) holds
# them to the routed design; here only the forwarded clock of that interface is compared.
set interfaces {
  s_axis {
    inputs {s_axis_tdata[0] s_axis_tdata[31] s_axis_tvalid s_axis_tuser s_axis_tlast}
    outputs {s_axis_tready}
  }
  m_axis {
    inputs {m_axis_tready}
    outputs {m_axis_tdata[0] m_axis_tdata[31] m_axis_tvalid m_axis_tlast m_axis_tuser[2]}
  }
  s_axil {
    inputs {}
    outputs {}
    clocks {cfg_clk}
  }
  scan {
    inputs {scan_in[0] scan_in[15]}
    outputs {scan_out[0] scan_out[15]}
  }
}

# Clock and data slew on index points of every model table, and an external load per output.
set settings {
  low {slew 0.0966 load 0.010}
  high {slew 0.3294 load 0.050}
}

# ROUTED DESIGN
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The corner is extracted again here, so that a model written from the wrong wires cannot
# pass against its own SPEF. The hand-off's SPEF is compared with this one afterwards.
set corner_rules [file rootname $check_spef].rules
write_corner_rules $corner_rules [dict get $wire_cap_scale $corner]
extract_parasitics -ext_model_file $corner_rules
write_spef $check_spef
read_spef $check_spef
read_sdc $handoff_dir/scratch/${design}_func_${corner}_model.sdc
set_propagated_clock [all_clocks]

# The model refers every arc to the clk_core pin, so the inputs are launched from its ideal
# edge, without the budgets and reference pins of the SDC.
set all_inputs {}
set all_outputs {}
dict for {interface ports} $interfaces {
  lappend all_inputs {*}[dict get $ports inputs]
  lappend all_outputs {*}[dict get $ports outputs]
  if {[dict exists $ports clocks]} {
    lappend all_outputs {*}[dict get $ports clocks]
  }
}
set_input_delay 0 -clock clk_core [get_ports $all_inputs]

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Worst constraint over every register that the port reaches. The path's own arrival counts
# from its launch edge, so a capture on clk_cfg needs no edge arithmetic.
proc port_constraint {port edge check} {
  set path_delay [dict get {setup max hold min} $check]
  set worst ""
  foreach path_end [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_check]} {
      continue
    }
    set data [[$path_end path] arrival]
    set clock [$path_end target_clk_delay]
    set library [$path_end margin]
    set pessimism [$path_end check_crpr]
    if {$check eq "setup"} {
      set value [expr {$data - $clock + $library - $pessimism}]
    } else {
      set value [expr {$clock + $library - $data - $pessimism}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc output_arrival {port edge path_delay} {
  set worst ""
  foreach path_end [sta::find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay \
      -group_path_count 100 -endpoint_path_count 1] {
    set value [[$path_end path] arrival]
    if {$worst eq "" || ($path_delay eq "max" && $value > $worst) || ($path_delay eq "min" && $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# The forwarded clock's latency at its port, from the register outputs timed against it: early
# for setup, late for hold.
proc clock_latency {clock path_delay} {
  set worst ""
  foreach path_end [sta::find_timing_paths -path_delay $path_delay -group_path_count 100 \
      -endpoint_path_count 1 -to [get_clocks $clock]] {
    set value [$path_end target_clk_delay]
    if {$worst eq "" || ($path_delay eq "min" && $value > $worst) || ($path_delay eq "max" && $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# TIMING
set report [open $report_file w]
puts $report [join {corner setting interface port kind edge clock_slew_ns data_slew_ns load_pf value_ns} \t]
dict for {setting values} $settings {
  set slew [dict get $values slew]
  set load [dict get $values load]
  set_input_transition $slew [get_ports [concat clk_core $all_inputs]]
  set_load $load [get_ports $all_outputs]
  dict for {interface ports} $interfaces {
    foreach port [dict get $ports inputs] {
      foreach edge {rise fall} {
        foreach check {setup hold} {
          set value [port_constraint $port $edge $check]
          set value [expr {$value eq "" ? "none" : [ns $value]}]
          puts $report [join [list $corner $setting $interface $port $check $edge $slew $slew "" $value] \t]
        }
      }
    }
    foreach port [dict get $ports outputs] {
      foreach edge {rise fall} {
        foreach path_delay {max min} {
          set value [output_arrival $port $edge $path_delay]
          set value [expr {$value eq "" ? "none" : [ns $value]}]
          puts $report [join [list $corner $setting $interface $port output_$path_delay $edge $slew "" $load $value] \t]
        }
      }
    }
    if {[dict exists $ports clocks]} {
      foreach clock [dict get $ports clocks] {
        foreach path_delay {max min} {
          set value [clock_latency $clock $path_delay]
          set value [expr {$value eq "" ? "none" : [ns $value]}]
          set kind [dict get {max clock_early min clock_late} $path_delay]
          puts $report [join [list $corner $setting $interface $clock $kind rise $slew "" $load $value] \t]
        }
      }
    }
  }
}
close $report
