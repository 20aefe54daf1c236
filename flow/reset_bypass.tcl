# RESET BYPASS REPAIR
# In capture, test_mode routes each reset pin past its synchronizer to the clears, and removal
# is timed from the pin. A miss is mended with delay cells on the bypass leg in front of the
# multiplexer, which func never passes. A hold cell on the reset tree after the multiplexer
# would delay the synchronized reset too, and cost its recovery in func.
proc repair_reset_bypass {{ports {rst_core_n rst_cfg_n}} {scenes {capture_fast capture_slow}} \
    {delay_cell sg13g2_dlygate4sd1_1} {max_cells 12}} {
  set block [ord::get_db_block]
  set select_nets [repeated_nets [[$block findBTerm test_mode] getNet]]
  set inserted 0

  foreach port $ports {
    # FIND THE MULTIPLEXER
    # Its select follows test_mode, and the pin that test_mode selects is the pin's leg.
    set legs {}
    foreach net [dict keys [repeated_nets [[$block findBTerm $port] getNet]]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set select [$inst findITerm S]
        if {![$iterm isInputSignal] || $select eq "NULL" || ![dict exists $select_nets [$select getNet]]} {
          continue
        }
        set selected [expr {[dict get $select_nets [$select getNet]] ? "A0" : "A1"}]
        if {[[$iterm getMTerm] getName] eq $selected} {
          lappend legs "[$inst getName]/$selected"
        }
      }
    }
    if {[llength $legs] != 1} {
      error "reset bypass: $port reaches [llength $legs] multiplexers selected by test_mode"
    }
    set leg [lindex $legs 0]

    # REMOVAL ON THE LEG
    set removal [bypass_slack $port $leg min $scenes]
    set before $removal
    set cells {}
    while {$removal < $::hold_margin} {
      if {[llength $cells] >= $max_cells} {
        error [format "reset bypass: %s still misses removal by %.3f ns after %d delay cells" \
          $port [expr {$::hold_margin - $removal}] $max_cells]
      }
      set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [glob_quoted $leg]] \
        -buffer_name reset_bypass_delay -net_name reset_bypass]
      set name [get_full_name $cell]
      set_dont_touch [get_cells [glob_quoted $name]]
      lappend cells $name
      estimate_parasitics -placement
      set removal [bypass_slack $port $leg min $scenes]
    }
    set recovery [bypass_slack $port $leg max $scenes]
    puts [format "reset bypass: %s enters %s, removal %.3f ns, %d %s added, removal %.3f ns, recovery %.3f ns" \
      $port $leg $before [llength $cells] $delay_cell $removal $recovery]
    foreach name $cells {
      puts "reset bypass: $name"
    }
    incr inserted [llength $cells]
  }

  if {$inserted > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $inserted
}

# Nets that a net reaches through buffers, delay cells and inverters, itself included, each
# with 1 where it is inverted.
proc repeated_nets {net} {
  set found [dict create $net 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        continue
      }
      set output [[$inst findITerm [expr {[string match *_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL" && ![dict exists $found $output]} {
        dict set found $output [expr {[dict get $found $current] ^ [string match *_inv_* $master]}]
        lappend queue $output
      }
    }
  }
  return $found
}

# Worst recovery (max) or removal (min) slack from the pin through the leg, over the scenes.
proc bypass_slack {port leg delay scenes} {
  set worst ""
  foreach scene $scenes {
    set paths [find_timing_paths -from [get_ports $port] -through [get_pins [glob_quoted $leg]] \
      -path_delay $delay -path_group asynchronous -scene $scene -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "reset bypass: no $delay path from $port through $leg to a clear in $scenes"
  }
  return $worst
}
