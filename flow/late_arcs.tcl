# ARRIVALS AND CHECKS FOR THE MODEL'S ARCS
# The model writer gives each output an early and a late arc from clk_core, and each clocked
# input a hold and a setup arc. Its early and hold arcs equal the timer's figures on the same
# design, but its late and setup arcs lie above them, by most on the paths through the core
# reset's clears. This file times the routed design at the corner at every clk_core
# transition that indexes the writer's tables. For every input port and edge it lists the hold
# and setup constraint with the input ideal and at clk_core's edge, derated as the writer's
# check arcs are: clock arrival plus hold less data arrival, and data arrival plus setup less
# clock arrival, the worst over the registers that the port reaches. For every output port and
# edge it lists the earliest and latest arrival without derates, as the writer's delay arcs
# are, with no load beyond the output's own net, less the arrival of the clk_core edge that
# launches it (the rising edge for a registered output, the same edge for the forwarded
# clock). flow/model_late_arcs.py checks the early and hold arcs
# against these figures and sets the late and setup arcs to them. It is sourced by
# flow/handoff_corner.tcl once everything else is written, and takes the derates, loads, input
# delays and clock transition out of the session.

# The clk_core transitions that index the delay and check tables of a Liberty file.
proc model_clock_slews {model} {
  set handle [open $model]
  set text [read $handle]
  close $handle
  set slews {}
  foreach {- body} [regexp -all -inline {lu_table_template\(\w+\) \{([^\}]*)\}} $text] {
    if {[regexp {variable_1 : (input_net|related_pin)_transition;} $body]
        && [regexp {index_1\("([^"]*)"\)} $body - values]} {
      foreach value [split $values ,] {
        lappend slews [string trim $value]
      }
    }
  }
  set slews [lsort -real -unique $slews]
  if {[llength $slews] == 0} {
    error "$model has no table indexed by the clock transition"
  }
  return $slews
}

# An arrival that the timer gives as a number: a port that no path reaches reads as infinite.
proc finite_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# The worst hold or setup constraint at an input port for one edge, in seconds, or "" when no
# register check is reached (port_checks of flow/cfg_arcs.tcl, sourced before this file).
proc input_check {port edge check} {
  set worst ""
  foreach item [port_checks $port $edge $check] {
    set value [lindex $item 0]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc write_model_figures {path model} {
  set slews [model_clock_slews $model]
  set clock_port [get_ports clk_core]
  set outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    lappend outputs [get_full_name $port]
  }
  set outputs [lsort $outputs]
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ne "clk_core"} {
      lappend inputs [get_full_name $port]
    }
  }
  set inputs [lsort $inputs]
  set out [open $path w]
  puts $out [join {port kind edge clock_slew_ns early_ns late_ns} \t]
  # Checks, derated as the block's SDC derates them, as the writer writes its check arcs.
  set_input_delay 0 -clock clk_core [get_ports $inputs]
  set_input_transition 0 [get_ports $inputs]
  foreach slew $slews {
    set_input_transition $slew $clock_port
    foreach port $inputs {
      foreach edge {rise fall} {
        set figures {}
        foreach check {hold setup} {
          set value [input_check $port $edge $check]
          lappend figures [expr {$value eq "" ? "none" : [format %.5f [expr {$value * 1e9}]]}]
        }
        puts $out [join [list $port check $edge $slew {*}$figures] \t]
      }
    }
  }
  # Arrivals, without derates, as the writer writes its delay arcs.
  unset_timing_derate
  set_load 0 [all_outputs]
  foreach slew $slews {
    set_input_transition $slew $clock_port
    foreach port $outputs {
      set object [get_ports $port]
      foreach edge {rise fall} {
        set launch [expr {$port eq "cfg_clk" ? $edge : "rise"}]
        set clock_arrival [get_property $clock_port arrival_max_$launch]
        set early [get_property $object arrival_min_$edge]
        set late [get_property $object arrival_max_$edge]
        if {![finite_time $early] || ![finite_time $late] || ![finite_time $clock_arrival]} {
          puts $out [join [list $port output $edge $slew none none] \t]
          continue
        }
        puts $out [join [list $port output $edge $slew [format %.5f [expr {$early - $clock_arrival}]] \
          [format %.5f [expr {$late - $clock_arrival}]]] \t]
      }
    }
  }
  close $out
  return [llength $slews]
}
