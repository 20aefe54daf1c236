# REGISTER PORT ARCS
# The AXI4-Lite port runs on cfg_clk, the register clock that leaves the block on its own pin,
# so the model relates the port's arcs to that pin (flow/model_cfg_clk.py). This file times
# the routed design at the corner and lists, for each port, check and edge, whether the timer
# finds a path, which the model's arcs must match, and the common clock path credit that the
# block's clock tree would give each path: the clock path that the capturing or launching
# register shares with the cfg_clk pin. Neither the model nor flat timing with the chip's
# generated cfg_clk takes that credit, so it is the pessimism that both share. It is sourced
# by flow/handoff_corner.tcl after the model is written, and changes the session's input
# delays.
#
# Figures are in ns, derated as the block's SDC derates them, with clk_core's ideal edge at 0:
#   setup, hold    constraint at the port: data arrival plus setup, or clock arrival plus hold
#   output_max, output_min   arrival at the port
# For each, plain is the worst over paths, credited the worst over paths less (setup, hold,
# output_max) or plus (output_min) each path's own credit.

# The pins of the clock path from clk_core to the cfg_clk port, source first.
proc cfg_clock_pins {} {
  set block [ord::get_db_block]
  set pins [list cfg_clk]
  set net [[$block findBTerm cfg_clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "cfg_clk path: [$inst getName] has no clock input"
    }
    lappend pins "[$inst getName]/[[$next getMTerm] getName]"
    set net [$next getNet]
  }
  if {[lsearch -exact [$net getBTerms] [$block findBTerm clk_core]] < 0} {
    error "cfg_clk path does not start at the clk_core port"
  }
  lappend pins clk_core
  return [lreverse $pins]
}

# Transition of each pin of a clock path, source first, for a rising edge at the source.
proc path_transitions {pins} {
  set block [ord::get_db_block]
  set transition rise
  set result {}
  foreach pin $pins {
    set parts [split $pin /]
    if {[llength $parts] == 2} {
      set inst [$block findInst [lindex $parts 0]]
      set master [[$inst getMaster] getName]
      if {[lindex $parts 1] in {Y X GCLK} && [string match *_inv_* $master]} {
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      }
    }
    lappend result $transition
  }
  return $result
}

# Late less early arrival, in seconds, at the last pin that a register's clock path shares with the cfg_clk
# path. A path that shares nothing gets no credit.
proc path_credit {clock_pins} {
  set shared ""
  set index 0
  foreach pin $clock_pins {
    if {$index >= [llength $::cfg_pins] || [lindex $::cfg_pins $index] ne $pin} {
      break
    }
    set shared $index
    incr index
  }
  if {$shared eq ""} {
    return 0.0
  }
  set pin [lindex $::cfg_pins $shared]
  set transition [lindex $::cfg_transitions $shared]
  set object [expr {$pin eq "clk_core" ? [get_ports $pin] : [get_pins $pin]}]
  set late [get_property $object arrival_max_$transition]
  set early [get_property $object arrival_min_$transition]
  # Properties are in the library's ns, paths in seconds.
  return [expr {($late - $early) * 1e-9}]
}

proc path_clock_pins {path} {
  set names {}
  foreach pin [$path pins] {
    lappend names [get_full_name $pin]
  }
  return [lreverse $names]
}

# Clock pins of a launching register, from the data path's pins: the part up to the register.
proc launch_clock_pins {path} {
  set names [path_clock_pins $path]
  set end [lsearch -glob $names */Q]
  if {$end < 0} {
    error "a path to [lindex $names end] starts at no register output"
  }
  return [lrange $names 0 [expr {$end - 1}]]
}

# The constraint of every register check that a port reaches for one edge, in seconds, each
# with its path end: data arrival plus setup less clock arrival, or clock arrival plus hold less
# data arrival. flow/late_arcs.tcl reads it too.
proc port_checks {port edge check} {
  set path_delay [dict get {setup max hold min} $check]
  set checks {}
  foreach path_end [sta::find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_check]} {
      continue
    }
    set data [[$path_end path] arrival]
    set clock [$path_end target_clk_delay]
    set library [$path_end margin]
    if {$check eq "setup"} {
      set value [expr {$data - $clock + $library}]
    } else {
      set value [expr {$clock + $library - $data}]
    }
    lappend checks [list $value $path_end]
  }
  return $checks
}

proc input_figures {port edge check} {
  set plain ""
  set credited ""
  foreach item [port_checks $port $edge $check] {
    lassign $item value path_end
    set credit [path_credit [path_clock_pins [$path_end target_clk_path]]]
    set value_credited [expr {$value - $credit}]
    if {$plain eq "" || $value > $plain} {
      set plain $value
    }
    if {$credited eq "" || $value_credited > $credited} {
      set credited $value_credited
    }
  }
  return [list $plain $credited]
}

proc output_figures {port edge path_delay} {
  set plain ""
  set credited ""
  foreach path_end [sta::find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay \
      -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set path [$path_end path]
    set value [$path arrival]
    set credit [path_credit [launch_clock_pins $path]]
    if {$path_delay eq "max"} {
      set value_credited [expr {$value - $credit}]
      if {$plain eq "" || $value > $plain} {
        set plain $value
      }
      if {$credited eq "" || $value_credited > $credited} {
        set credited $value_credited
      }
    } else {
      set value_credited [expr {$value + $credit}]
      if {$plain eq "" || $value < $plain} {
        set plain $value
      }
      if {$credited eq "" || $value_credited < $credited} {
        set credited $value_credited
      }
    }
  }
  return [list $plain $credited]
}

proc write_cfg_arcs {path clock_slew} {
  set ::cfg_pins [cfg_clock_pins]
  set ::cfg_transitions [path_transitions $::cfg_pins]
  if {[lindex $::cfg_transitions end] ne "rise"} {
    error "the cfg_clk port is reached inverted"
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" s_axil_*] {
    lappend inputs [get_full_name $port]
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output" s_axil_*] {
    lappend outputs [get_full_name $port]
  }
  set inputs [lsort $inputs]
  set outputs [lsort $outputs]
  set_input_transition $clock_slew [get_ports clk_core]
  set_input_delay 0 -clock clk_core [get_ports $inputs]
  set out [open $path w]
  puts $out [join {port kind edge plain_ns credited_ns} \t]
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach check {setup hold} {
        lassign [input_figures $port $edge $check] plain credited
        if {$plain eq ""} {
          puts $out [join [list $port $check $edge none none] \t]
        } else {
          puts $out [join [list $port $check $edge [format %.5f [expr {$plain * 1e9}]] \
            [format %.5f [expr {$credited * 1e9}]]] \t]
        }
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach path_delay {max min} {
        lassign [output_figures $port $edge $path_delay] plain credited
        if {$plain eq ""} {
          puts $out [join [list $port output_$path_delay $edge none none] \t]
        } else {
          puts $out [join [list $port output_$path_delay $edge [format %.5f [expr {$plain * 1e9}]] \
            [format %.5f [expr {$credited * 1e9}]]] \t]
        }
      }
    }
  }
  close $out
}
