# CLOCK TREE MEASURES
# Shared by the clock report and the routed repair of gated branches.

# Latency of the rising edge at a pin, midway between early and late.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no rising arrival at [get_full_name $pin] in the $corner corner"
}

# The clock input of the cell that drives a clock pin's net, or "" at the top of the tree.
proc clock_input_above {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set next ""
  foreach name {A CLK} {
    set input [[$driver getInst] findITerm $name]
    if {$input ne "NULL"} {
      set next $input
    }
  }
  return $next
}

# The tap whose register net a clock pin hangs from, found by walking up the drivers.
proc tap_of {iterm} {
  for {set depth 0} {$depth < 40 && $iterm ne ""} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[regexp {^clk_regs_(\S+)_out$} [$net getName] -> tap]} {
      return $tap
    }
    if {[regexp {^clk_cfg_feed_[0-9]+_out$} [$net getName]]} {
      return cfg
    }
    set iterm [clock_input_above $iterm]
  }
  return none
}

proc summary {values} {
  if {[llength $values] == 0} {
    error "summary of an empty list"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc gate_of {iterm} {
  for {set depth 0} {$depth < 40 && $iterm ne ""} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [$inst getName]
    }
    set iterm [clock_input_above $iterm]
  }
  return ""
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# GATED BRANCH REPAIR
# A gate whose registers lie further from the free registers of its tap than its bound less
# the margin, at either corner, takes its clock from the net one buffer higher in the register
# tree. The move must leave that net within the fanout limit and both corners within the bound
# less the margin, by the stage's own delay. Without apply it only counts the moves. Returns
# the nets whose pins changed, or would change.
proc repair_gated_branches {corners margin {apply 1}} {
  set bounds [dict create slow $::gated_branch_bound_slow fast $::gated_branch_bound_fast]
  set free [dict create]
  set gated [dict create]
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
    if {[is_macro [$pin instance]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set tap [tap_of $iterm]
    set gate [gate_of $iterm]
    if {$gate eq ""} {
      dict lappend free $tap $pin
    } else {
      dict lappend gated [list $tap $gate] $pin
    }
  }
  set free_means [dict create]
  foreach corner $corners {
    dict for {tap pins} $free {
      dict set free_means $corner $tap [mean_of [lmap pin $pins {rise_arrival $pin $corner}]]
    }
  }

  set block [ord::get_db_block]
  set changed {}
  dict for {key pins} $gated {
    lassign $key tap gate
    if {![dict exists $free $tap]} {
      continue
    }
    set offsets [dict create]
    set over 0
    foreach corner $corners {
      set offset [expr {[mean_of [lmap pin $pins {rise_arrival $pin $corner}]] - [dict get $free_means $corner $tap]}]
      dict set offsets $corner $offset
      if {abs($offset) > [dict get $bounds $corner] - $margin} {
        set over 1
      }
    }
    if {!$over} {
      continue
    }
    set report [format "gated branch: %s at tap %s, %s" $gate $tap \
      [join [lmap corner $corners {format "%s %+.3f ns" $corner [dict get $offsets $corner]}] ", "]]

    # ONE BUFFER HIGHER
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    set upper_pin [clock_input_above $clock_pin]
    if {$driver eq "NULL" || $upper_pin eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "$report; left, its clock net has no buffer above it"
      continue
    }
    set upper_net [$upper_pin getNet]
    set loads [expr {[llength [$upper_net getITerms]] - 1}]
    if {$loads + 1 > $::cluster_size} {
      puts "$report; left, [$upper_net getName] already drives $loads pins"
      continue
    }
    set fits 1
    set moved [dict create]
    foreach corner $corners {
      set stage [expr {[rise_arrival [sta::db_to_sta_pin $clock_pin] $corner] - [rise_arrival [sta::db_to_sta_pin $upper_pin] $corner]}]
      set offset [expr {[dict get $offsets $corner] - $stage}]
      dict set moved $corner $offset
      if {abs($offset) > [dict get $bounds $corner] - $margin} {
        set fits 0
      }
    }
    set predicted [join [lmap corner $corners {format "%s %+.3f ns" $corner [dict get $moved $corner]}] ", "]
    if {!$fits} {
      puts "$report; left, one buffer higher it would read $predicted"
      continue
    }
    lappend changed $net $upper_net
    if {!$apply} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    puts "$report; moved from [$net getName] to [$upper_net getName], about $predicted"
  }
  return [lsort -unique $changed]
}

# CLK_CFG BRANCH REPAIR
# The clk_cfg registers against every clk_core register, by mean latency, as the report reads
# them. Where that lies beyond the bound less the margin at either corner, the feed buffers
# in front of the clk_cfg gate take another size: smaller where the branch is early, larger
# where it is late. Each size of each feed cell is timed on the standing parasitics, and of
# those that bring both corners within the bound less the margin, the one that moves the
# branch least is kept, since each picosecond added to the clk_cfg path also widens the gap
# between the hand-off model's AXI4-Lite arcs and the netlist. With apply 0 the feed is put
# back. Returns the nets of the cell that changed, or would change.
proc register_mean {clock corner} {
  set values {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {![is_macro [$pin instance]]} {
      lappend values [rise_arrival $pin $corner]
    }
  }
  return [mean_of $values]
}

proc repair_cfg_branch {corners margin {apply 1}} {
  set bounds [dict create slow $::gated_branch_bound_slow fast $::gated_branch_bound_fast]
  set core [dict create]
  set offsets [dict create]
  set fits 1
  foreach corner $corners {
    dict set core $corner [register_mean clk_core $corner]
    dict set offsets $corner [expr {[register_mean clk_cfg $corner] - [dict get $core $corner]}]
    if {abs([dict get $offsets $corner]) > [dict get $bounds $corner] - $margin} {
      set fits 0
    }
  }
  set report "clk_cfg branch: [join [lmap corner $corners {format "%s %+.3f ns" $corner [dict get $offsets $corner]}] {, }]"
  if {$fits} {
    return {}
  }
  set early [expr {[dict get $offsets [lindex $corners 0]] < 0}]
  set sizes [expr {$early ? {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} : {sg13g2_buf_16}}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set best ""
  foreach name $::cfg_feed_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clk_cfg branch: no feed cell $name"
    }
    set original [$inst getMaster]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach size $sizes {
      $inst swapMaster [$db findMaster $size]
      set moved [dict create]
      set fits 1
      set shift 0.0
      foreach corner $corners {
        set offset [expr {[register_mean clk_cfg $corner] - [dict get $core $corner]}]
        dict set moved $corner $offset
        set shift [expr {max($shift, abs($offset - [dict get $offsets $corner]))}]
        if {abs($offset) > [dict get $bounds $corner] - $margin} {
          set fits 0
        }
      }
      puts [format "clk_cfg branch: %s as %s would read %s" $name $size \
        [join [lmap corner $corners {format "%s %+.3f ns" $corner [dict get $moved $corner]}] {, }]]
      if {$fits && ($best eq "" || $shift < [lindex $best 0])} {
        set best [list $shift $name $size $moved]
      }
      $inst swapMaster $original
    }
    $inst setDoNotTouch $held
  }
  if {$best eq ""} {
    puts "$report; no size of the feed cells brings it within the bound"
    return {}
  }
  lassign $best shift name size moved
  set predicted [join [lmap corner $corners {format "%s %+.3f ns" $corner [dict get $moved $corner]}] {, }]
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  if {$apply} {
    set original [[$inst getMaster] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $size]
    $inst setDoNotTouch $held
    puts "$report; $name from $original to $size, about $predicted"
  }
  return $nets
}
