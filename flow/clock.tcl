source [file dirname [info script]]/setup.tcl
read_corner_stage place
read_sdc $::env(FUNC_SDC)
set_wire_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# FIND MACROS
set tile_buffers [dict create]
set state_memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $tile_buffer_master $state_memory_master]} {
    continue
  }
  if {![regexp {strip[^0-9]*([0-9]+)} [$inst getName] -> strip]} {
    error "macro [$inst getName] has no strip index in its path"
  }
  if {$master eq $tile_buffer_master} {
    dict set tile_buffers $strip $inst
  } else {
    dict set state_memories $strip $inst
  }
}
set pair_count [expr {[dict size $tile_buffers] / 2}]
if {$pair_count != 4 || [dict size $state_memories] != 8} {
  error "expected 8 tile buffers and 8 state memories"
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# PAIR GEOMETRY
# Column k holds pair k, strip 2k in the south band and strip 2k+1 in the north band.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set pair_x0 {}
set pair_x1 {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lassign [box_of [dict get $tile_buffers [expr {2 * $pair}]]] x0 lower_y0 x1 lower_y1
  lappend pair_x0 $x0
  lappend pair_x1 $x1
  lappend pair_lower_y0 $lower_y0
}
lassign [box_of [dict get $tile_buffers 1]] - upper_y0 - -
set centre_y [expr {($lower_y1 + $upper_y0) / 2.0}]
proc gap_centre {left_pair} {
  return [expr {([lindex $::pair_x1 $left_pair] + [lindex $::pair_x0 [expr {$left_pair + 1}]]) / 2.0}]
}

# CLOCK PORT
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [to_um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# TRUNK CELLS
proc add_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc drive {driver loads} {
  set net [[$driver findITerm X] getNet]
  foreach load $loads {
    [$load findITerm A] connect $net
  }
}

# The rows under the south trunk hold no cells, so the root goes two rows above its blockage.
set free_y $core_y0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[to_um [$box yMin]] <= $core_y0} {
    set free_y [expr {max($free_y, [to_um [$box yMax]])}]
  }
}
set root [add_buffer clk_root $trunk_cell $port_x [expr {$free_y + 2 * $row_height}]]
set centre [add_buffer clk_trunk_centre $trunk_cell [gap_centre 1] $centre_y]
set branch_west [add_buffer clk_branch_west $trunk_cell [gap_centre 0] $centre_y]
set branch_east [add_buffer clk_branch_east $trunk_cell [gap_centre 2] $centre_y]
set west_x [expr {($core_x0 + [lindex $pair_x0 0]) / 2.0}]
# The west end has a shallow tree, so a delay cell brings its registers near the latency of
# the columns.
set tap_west [add_buffer clk_tap_west $tap_cell $west_x $centre_y]
set delay_west [add_buffer clk_delay_west $clock_delay_cell $west_x [expr {$centre_y - $row_height}]]
set regs_west [add_buffer clk_regs_west $tap_cell $west_x [expr {$centre_y - 2 * $row_height}]]
# The clk_cfg gate has a feed of three buffers from the delay cell, which brings its registers
# near the mean latency of the clk_core registers. With two, and balanced trees, they lay
# 0.11 to 0.17 ns ahead of that mean at slow, against the 0.125 ns bound.
set cfg_feed_first [add_buffer clk_cfg_feed_0 $tap_cell $west_x [expr {$centre_y - 3 * $row_height}]]
set cfg_feed_second [add_buffer clk_cfg_feed_1 $tap_cell $west_x [expr {$centre_y - 4 * $row_height}]]
set cfg_feed [add_buffer clk_cfg_feed_2 $tap_cell $west_x [expr {$centre_y - 5 * $row_height}]]

set taps {}
set regs {}
set macro_south {}
set macro_north {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [expr {([lindex $pair_x0 $pair] + [lindex $pair_x1 $pair]) / 2.0}]
  set y [expr {[lindex $pair_lower_y0 $pair] - $macro_pin_halo - $pin_channel_depth - $tap_clearance}]
  lappend taps [add_buffer clk_tap_$pair $tap_cell $x $y]
  lappend regs [add_buffer clk_regs_$pair $tap_cell $x [expr {$y - $row_height}]]
}

# MACRO TAPS
# The SRAM clock pins hang from the column tap through one buffer, ahead of the register
# tree, so that the macros are clocked early enough to meet their input hold without delay
# cells. The SRAM clock lead of 1.1 to 1.3 ns at slow (release 1.5) costs the write paths
# setup slack that they have to spare.
proc pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set macro_pins [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {strip[^0-9]*([0-9]+)} [$inst getName] -> strip
  dict lappend macro_pins $strip $iterm
}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  foreach band {south north} strip [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set pins [dict get $macro_pins $strip]
    lassign [pin_centre $pins] x y
    # Between the two macros of the band, outside both pin halos.
    set state_box [box_of [dict get $state_memories $strip]]
    set tile_box [box_of [dict get $tile_buffers $strip]]
    if {$band eq "south"} {
      set y [expr {[lindex $state_box 3] + $macro_pin_halo + $macro_buffer_clearance}]
    } else {
      set y [expr {[lindex $tile_box 3] + $macro_pin_halo + $macro_buffer_clearance}]
    }
    set buffer [add_buffer clk_macro_${pair}_$band $tap_cell $x $y]
    lappend macro_$band $buffer
    foreach iterm $pins {
      $iterm connect [[$buffer findITerm X] getNet]
    }
  }
}

# REGISTER SINKS
# Each register and clock gate goes to the tap of the column that it lies in, and the west
# end to its own tap. The clk_cfg gate hangs from its feed beside that tap's register buffer,
# ahead of the tree below it, because the tree under the gate takes as long as the west
# register tree, and as a leaf of that tree the gate clocked its registers 0.8 ns late.
set column_bounds [list [gap_centre 0] [gap_centre 1] [gap_centre 2]]
set sink_count [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $root} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [to_um $x]
  if {[string match *u_cfg_gate* [$inst getName]]} {
    set driver $cfg_feed
    set key cfg_gate
  } elseif {$x < [lindex $pair_x0 0]} {
    set driver $regs_west
    set key west
  } else {
    set column 0
    foreach bound $column_bounds {
      if {$x >= $bound} {
        incr column
      }
    }
    set driver [lindex $regs $column]
    set key $column
  }
  $iterm connect [[$driver findITerm X] getNet]
  dict incr sink_count $key
}
dict for {key count} $sink_count {
  puts "clock: tap $key drives $count register and gate clock pins"
}

# FORWARDED CLOCK
# cfg_clk leaves through a buffer of its own, which the clk_cfg tree clocks like a register.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port] || [get_property $source direction] ne "output"} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $source]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [add_buffer clk_port_[$bterm getName] $tap_cell \
      [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    set gated_net [$bterm getNet]
    $bterm connect [[$buffer findITerm X] getNet]
    [$buffer findITerm A] connect $gated_net
    puts "clock: [$bterm getName] is driven by [$buffer getName]"
  }
}
puts "clock: [name_port_nets $block] port nets renamed after their ports"

# TRUNK NETS
[$root findITerm A] connect $port_net
drive $root [list $centre]
drive $centre [list $branch_west $branch_east]
drive $branch_west [list $tap_west [lindex $taps 0] [lindex $taps 1]]
drive $branch_east [list [lindex $taps 2] [lindex $taps 3]]
drive $tap_west [list $delay_west]
drive $delay_west [list $regs_west $cfg_feed_first]
drive $cfg_feed_first [list $cfg_feed_second]
drive $cfg_feed_second [list $cfg_feed]
for {set pair 0} {$pair < $pair_count} {incr pair} {
  drive [lindex $taps $pair] [list [lindex $regs $pair] [lindex $macro_south $pair] [lindex $macro_north $pair]]
}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $root} {
    error "clk_core still drives [[$iterm getInst] getName]"
  }
}
global_connect

# The repairs may not resize or remove the trunk, which is balanced by hand.
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]
puts "clock: [llength $trunk_cells] trunk cells"

# The trunk spans the block, so its nets are routed at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst [list $root $centre $branch_west $branch_east $tap_west] {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
}
foreach tap $taps {
  assign_ndr -ndr clock_trunk -net [[[$tap findITerm X] getNet] getName]
}
detailed_placement

# TREES BELOW THE TAPS
# The gated nets get their trees first. The register trees of the taps are built after them,
# so that they count the latency behind each gate and clock the gates that much earlier.
set register_nets {}
foreach inst [concat [list $regs_west] $regs] {
  lappend register_nets [[[$inst findITerm X] getNet] getName]
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend gated_nets [$gated getName]
  }
}
puts "clock: trees on [llength $gated_nets] gated nets and [llength $register_nets] register nets"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets \
  -sink_clustering_size $cluster_size \
  -max_skew $tree_max_skew \
  -useful_skew $tree_useful_skew
clock_tree_synthesis -clk_nets $register_nets \
  -sink_clustering_size $cluster_size \
  -max_skew $tree_max_skew \
  -useful_skew $tree_useful_skew
set_propagated_clock [all_clocks]

# FANOUT AT THE TAPS
# The tree builder, and later the repairs, can leave more loads on a register net than the
# fanout limit allows, since the tap buffer is held. Such a net gets one more level, evenly
# for all its loads.
proc split_wide_nets {net_names} {
  foreach net_name $net_names {
    set net [$::block findNet $net_name]
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $::cluster_size} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($::cluster_size)))}]
    set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
      lassign [pin_centre $members] x y
      set split [add_buffer [$::block makeNewInstName clk_split_$net_name] $::tap_cell $x $y]
      [$split findITerm A] connect $net
      foreach iterm $members {
        $iterm connect [[$split findITerm X] getNet]
      }
      set_dont_touch [get_cells [$split getName]]
    }
    puts "clock: $net_name had [llength $loads] loads, now $groups split buffers"
  }
  detailed_placement
}
split_wide_nets $register_nets

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which exists only now.
read_repair_constraints

# RESET BYPASS
source $flow_dir/reset_bypass.tcl
estimate_parasitics -placement
repair_reset_bypass

# REPAIR
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design_all
detailed_placement
check_spares "design repair"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
split_wide_nets $register_nets
estimate_parasitics -placement
repair_design_all
detailed_placement
check_spares "timing repair"
check_placement

save_stage clock

# REPORTS
estimate_parasitics -placement
write_timing_report $build_dir/clock_timing.rpt 5 5 1
report_design_area
