# CHIP-LEVEL HARNESS
# Times the harness of checks/chip_harness.py at one corner, around the block's timing model
# or around its routed netlist with the corner's SPEF, under the chip-side SDC
# checks/chip_harness.sdc, and writes the worst setup and hold slack of every harness
# register. checks/chip_harness_compare.py compares the two views.
source flow/setup.tcl
source $flow_dir/corners.tcl
set corner $::env(HARNESS_CORNER)
set view $::env(HARNESS_VIEW)
set top $::env(HARNESS_TOP)
set report_file $::env(HARNESS_REPORT)

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
if {$view eq "model"} {
  read_liberty $::env(HARNESS_MODEL)
} elseif {$view eq "netlist"} {
  read_verilog $::env(HARNESS_NETLIST)
} else {
  error "HARNESS_VIEW is $view, not model or netlist"
}
read_verilog $::env(HARNESS_VERILOG)
link_design $top

# The routed netlist is timed with its own register clock: the generated clock that the block's
# SDC puts on the output of its clock gate, taken from the hand-off's SDC with the instance's
# path in front. The model carries that clock inside its arcs.
if {$view eq "netlist"} {
  read_spef -path u_enc $::env(HARNESS_SPEF)
  set block_sdc [open $::env(HARNESS_BLOCK_SDC)]
  set block_lines {}
  foreach line [split [read $block_sdc] "\n"] {
    if {[regexp {^(create_generated_clock -name clk_cfg |set_clock_uncertainty .* clk_cfg$)} $line]} {
      set line [string map [list "get_pins \{" "get_pins \{u_enc/"] $line]
      lappend block_lines $line
    }
  }
  close $block_sdc
  if {[llength $block_lines] != 3} {
    error "expected the clk_cfg clock and its two uncertainties in $::env(HARNESS_BLOCK_SDC), found [llength $block_lines] lines"
  }
  foreach line $block_lines {
    puts "block clock: $line"
    eval $line
  }
}
read_sdc checks/chip_harness.sdc
if {$view eq "netlist"} {
  set_propagated_clock [get_clocks clk_cfg]
}

# RESET CLEARS
# The netlist is timed through the core reset's clears into the ports, as the model is, and
# not through the cfg reset's, whose fall at the AXI4-Lite outputs the master takes in reset
# (Integration notes, Resets).
if {$view eq "netlist"} {
  set ::sta_preset_clear_arcs_enabled 1
  set cut 0
  set nets [get_nets {u_enc/u_clock_reset.u_cfg_sync.q}]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match sg13g2_mux2_* $master] && [get_property $pin lib_pin_name] eq "A0"} {
        set_disable_timing -from A0 -to X $cell
        incr cut
      }
    }
    set nets $next
  }
  if {$cut != 1} {
    error "found $cut bypass multiplexers behind the cfg reset synchronizer"
  }
}

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# Worst slack of the paths that start or end at a harness register, with the far end's pin.
proc worst {register role path_delay} {
  if {$role eq "launch"} {
    set ends [sta::find_timing_paths -from [get_cells $register] -path_delay $path_delay \
      -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [sta::find_timing_paths -to [get_pins $register/D] -path_delay $path_delay \
      -group_path_count 100000 -endpoint_path_count 1]
  }
  set best ""
  set far ""
  foreach path_end $ends {
    if {![$path_end is_check]} {
      continue
    }
    set slack [$path_end slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
      if {$role eq "launch"} {
        set far [get_full_name [$path_end pin]]
      } else {
        set far [get_full_name [[[$path_end path] start_path] pin]]
      }
    }
  }
  return [list $best $far]
}

set report [open $report_file w]
puts $report [join {corner view register clock check slack_ns far_pin} \t]
set count 0
foreach cell [get_cells -filter "ref_name == sg13g2_dfrbpq_1" {launch_* capture_*}] {
  set register [get_full_name $cell]
  set role [lindex [split $register _] 0]
  set clocks {}
  foreach clock [get_property [get_pins $register/CLK] clocks] {
    lappend clocks [get_full_name $clock]
  }
  set clock [join $clocks ,]
  foreach {check path_delay} {setup max hold min} {
    lassign [worst $register $role $path_delay] slack far
    set value [expr {$slack eq "" ? "none" : [ns $slack]}]
    puts $report [join [list $corner $view $register $clock $check $value $far] \t]
  }
  incr count
}
close $report
puts "harness $view at $corner: $count registers"
