source [file dirname [info script]]/setup.tcl
source $flow_dir/macro_clock.tcl
source $flow_dir/clock_branches.tcl
source $flow_dir/reset_tree.tcl

# INPUTS
set stage $::env(REPORT_STAGE)
set report_file $::env(REPORT_FILE)
if {![file readable $build_dir/$stage.odb]} {
  error "no readable database $build_dir/$stage.odb"
}
read_corner_stage $stage
read_sdc $::env(FUNC_SDC)
set_wire_parasitics
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[[ord::get_db_block] designIsRouted]} {
  set parasitics extracted
  extract_for_timing ${stage}_report
} else {
  set parasitics estimated
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set corners {slow fast}

set out [open $report_file w]
puts $out "Clock tree of $stage, $parasitics parasitics, rising edge, latency midway between early and late"
puts $out ""

# REGISTERS PER CLOCK
set arrivals [dict create]
puts $out [format "%-8s %-7s %-8s %6s %8s %8s %8s %8s" clock corner tap pins min_ns mean_ns max_ns skew_ns]
foreach clock {clk_core clk_cfg} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[is_macro [$pin instance]]} {
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    error "no register clock pins on $clock"
  }
  set taps [dict create]
  foreach pin $pins {
    dict lappend taps [tap_of [sta::sta_to_db_pin $pin]] $pin
  }
  foreach corner $corners {
    set all {}
    foreach tap [lsort [dict keys $taps]] {
      set values {}
      foreach pin [dict get $taps $tap] {
        set arrival [rise_arrival $pin $corner]
        dict set arrivals $clock $corner $pin $arrival
        lappend values $arrival
      }
      lassign [summary $values] low mean high
      puts $out [format "%-8s %-7s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $tap [llength $values] \
        $low $mean $high [expr {$high - $low}]]
      set all [concat $all $values]
    }
    lassign [summary $all] low mean high
    puts $out [format "%-8s %-7s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner all [llength $all] \
      $low $mean $high [expr {$high - $low}]]
  }
}
puts $out ""

# GATED BRANCHES
# Each clock gate's registers against the free registers of the same tap, and the clk_cfg
# registers against every clk_core register, by their mean latency.
set branch_bound [dict create slow $gated_branch_bound_slow fast $gated_branch_bound_fast]
set gated [dict create]
set free [dict create]
foreach pin [dict keys [dict get $arrivals clk_core slow]] {
  set iterm [sta::sta_to_db_pin $pin]
  set tap [tap_of $iterm]
  set gate [gate_of $iterm]
  if {$gate eq ""} {
    dict lappend free $tap $pin
  } else {
    dict lappend gated [list $tap $gate] $pin
  }
}
puts $out [format "%-8s %-7s %-8s %6s %6s %9s %9s %6s %8s" clock corner tap gates regs worst_ns mean_ns over bound_ns]
set over_list {}
foreach corner $corners {
  set bound [dict get $branch_bound $corner]
  foreach tap [lsort [dict keys $free]] {
    set free_mean [mean_of [lmap pin [dict get $free $tap] {dict get $arrivals clk_core $corner $pin}]]
    set offsets {}
    set registers 0
    dict for {key pins} $gated {
      if {[lindex $key 0] ne $tap} {
        continue
      }
      set offset [expr {[mean_of [lmap pin $pins {dict get $arrivals clk_core $corner $pin}]] - $free_mean}]
      lappend offsets $offset
      incr registers [llength $pins]
      if {abs($offset) > $bound} {
        lappend over_list [list $corner $tap [lindex $key 1] [llength $pins] $offset]
      }
    }
    if {[llength $offsets] == 0} {
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $offsets] end]
    set over [llength [lmap offset $offsets {expr {abs($offset) > $bound ? 1 : [continue]}}]]
    puts $out [format "%-8s %-7s %-8s %6d %6d %+9.3f %+9.3f %6d %8.3f" clk_core $corner $tap [llength $offsets] \
      $registers $worst [mean_of $offsets] $over $bound]
  }
  set core_mean [mean_of [dict values [dict get $arrivals clk_core $corner]]]
  set cfg_mean [mean_of [dict values [dict get $arrivals clk_cfg $corner]]]
  set offset [expr {$cfg_mean - $core_mean}]
  puts $out [format "%-8s %-7s %-8s %6d %6d %+9.3f %+9.3f %6d %8.3f" clk_cfg $corner all 1 \
    [dict size [dict get $arrivals clk_cfg $corner]] $offset $offset [expr {abs($offset) > $bound}] $bound]
}
foreach item $over_list {
  lassign $item corner tap gate registers offset
  puts $out [format "over bound: %-7s tap %-6s %-60s %5d regs %+8.3f ns" $corner $tap $gate $registers $offset]
}
puts $out ""

# Every gated branch
puts $out [format "%-64s %-6s %5s %9s %9s" gate tap regs slow_ns fast_ns]
dict for {key pins} [lsort -stride 2 -index 0 $gated] {
  lassign $key tap gate
  if {![dict exists $free $tap]} {
    continue
  }
  set offsets {}
  foreach corner $corners {
    set free_mean [mean_of [lmap pin [dict get $free $tap] {dict get $arrivals clk_core $corner $pin}]]
    lappend offsets [expr {[mean_of [lmap pin $pins {dict get $arrivals clk_core $corner $pin}]] - $free_mean}]
  }
  puts $out [format "%-64s %-6s %5d %+9.3f %+9.3f" $gate $tap [llength $pins] {*}$offsets]
}
puts $out ""

# MACROS AGAINST THEIR LAUNCHING REGISTERS
# A macro's clock lead is the mean arrival at the registers that drive the macro's inputs, less the
# arrival at its clock pin.
puts $out [format "%-48s %-10s %-7s %8s %6s %8s %8s %8s" macro pin corner clock_ns regs reg_ns lead_ns lead_min]
set macro_count 0
foreach inst [get_cells -hierarchical *] {
  if {![is_macro $inst]} {
    continue
  }
  incr macro_count
  set name [get_full_name $inst]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {[llength $clock_pin] == 0} {
      continue
    }
    set inputs [get_pins -quiet [lmap pattern {ADDR* DIN* MEN WEN REN BM*} { string cat $name/${port}_ $pattern }]]
    if {[llength $inputs] == 0} {
      error "$name has no inputs on port $port"
    }
    set launch [launch_registers $name $port $inputs]
    foreach corner $corners {
      set macro_arrival [rise_arrival $clock_pin $corner]
      set leads {}
      foreach pin $launch {
        lappend leads [expr {[rise_arrival $pin $corner] - $macro_arrival}]
      }
      lassign [summary $leads] lead_low lead_mean lead_high
      puts $out [format "%-48s %-10s %-7s %8.3f %6d %8.3f %8.3f %8.3f" $name ${port}_CLK $corner $macro_arrival \
        [llength $launch] [expr {$macro_arrival + $lead_mean}] $lead_mean $lead_low]
    }
  }
}
if {$macro_count == 0} {
  error "no macros found"
}
puts $out ""

# RESET TREES
# The fall of each synchronized reset at its clears, from the bypass multiplexer's output, late
# arrival at the slow corner, and the buffers in series before each clear.
puts $out [format "%-34s %6s %7s %6s %8s %8s %8s" synchronizer clears buffers levels min_ns mean_ns max_ns]
foreach pattern $reset_synchronizer_outputs {
  lassign [reset_tree_root $pattern] flop mux
  set root [get_property [get_pins "[glob_quoted [$mux getName]]/X"] arrival_max_fall]
  set front [list [[$mux findITerm X] getNet]]
  set level 0
  set buffers 0
  set delays {}
  set deepest 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
          incr buffers
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
          set pin [get_pins "[glob_quoted [$inst getName]]/RESET_B"]
          lappend delays [expr {[get_property $pin arrival_max_fall] - $root}]
          set deepest [expr {max($deepest, $level)}]
        }
      }
    }
    set front $next
    incr level
  }
  if {[llength $delays] == 0} {
    error "no clears behind [$mux getName]"
  }
  lassign [summary $delays] low mean high
  puts $out [format "%-34s %6d %7d %6d %8.3f %8.3f %8.3f" [$flop getName] [llength $delays] $buffers $deepest \
    $low $mean $high]
}
close $out
puts "clock report: $report_file"
