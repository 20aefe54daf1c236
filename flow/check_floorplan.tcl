source [file dirname [info script]]/setup.tcl

# TARGETS
# The floorplan is sized to 52.0% from the netlist after the scan swap. Placement adds the
# repair buffers, the scan_en tree and the lockup latches, so the placed figure may sit up to
# three points above it. Outside 51 to 55% the core no longer fits the netlist.
set utilization_target 52.0
set utilization_low 51.0
set utilization_high 55.0
set aspect_target 4.5
set aspect_tolerance 0.05
set top_signal_layer Metal5
set supply_layer TopMetal1
set chain_target 16
set fanout_limit 8
set centre_share 0.1
set position_tolerance 1.0
set signal_port_bits 218
set spare_distance_limit 300.0
# First floorplan, drawn for a 4,200 um core. Its x positions scale with the core width.
set plan_width 4200.0
set plan_tile_buffer_x0 173.6
set plan_state_memory_x0 316.7
set plan_pair_step 1050.0

set failures {}
set checks 0
proc check {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
    puts "FAIL $message"
  }
}

# INPUTS
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  error "no readable DEF in CHECK_DEF"
}
# A list of used spares turns on the rules of a metal-only change, which compare every spare
# with the base layout's spare table.
set used_list [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
set eco [expr {$used_list ne ""}]
if {$eco && ![file readable $used_list]} {
  error "no readable used-spares list $used_list"
}
if {$eco && (![info exists ::env(CHECK_SPARE_BASE)] || ![file readable $::env(CHECK_SPARE_BASE)])} {
  error "no readable base spare table in CHECK_SPARE_BASE"
}
read_libraries
read_def $::env(CHECK_DEF)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# FLOW SETTINGS
check {abs($target_utilization * 100.0 - $utilization_target) < 0.01} \
  "flow utilization target is $target_utilization, not [expr {$utilization_target / 100.0}]"
check {abs($aspect_ratio - $aspect_target) < 0.001} "flow aspect ratio is $aspect_ratio, not $aspect_target"
check {$signal_layer_max eq $top_signal_layer} "flow routes signals up to $signal_layer_max"
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [list $signal_layer_min $signal_layer_max $pin_layer_horizontal $pin_layer_vertical] {
  check {$layer in $metal_order} "flow uses $layer for signals or pins"
}
check {$scan_chain_count == $chain_target} "flow stitches $scan_chain_count chains, not $chain_target"
foreach {setting plan} [list plan_core_width $plan_width tile_buffer_x0 $plan_tile_buffer_x0 \
                          state_memory_x0 $plan_state_memory_x0 strip_pair_step $plan_pair_step] {
  check {abs([set $setting] - $plan) < 0.001} "flow setting $setting is [set $setting], not $plan"
}

# OUTLINE
set outline_core_width 4515.36
set outline_core_height 1005.48
set outline_die_width 4534.56
set outline_die_height 1028.16
check {abs($core_width - $outline_core_width) < 0.001 && abs($core_height - $outline_core_height) < 0.001} \
  [format "core is %.2f x %.2f um, not the fixed %.2f x %.2f um" $core_width $core_height \
     $outline_core_width $outline_core_height]
check {abs($die_x1 - $die_x0 - $outline_die_width) < 0.001 && abs($die_y1 - $die_y0 - $outline_die_height) < 0.001} \
  [format "die is %.2f x %.2f um, not the fixed %.2f x %.2f um" [expr {$die_x1 - $die_x0}] \
     [expr {$die_y1 - $die_y0}] $outline_die_width $outline_die_height]
set aspect [expr {$core_width / $core_height}]
check {abs($aspect - $aspect_target) <= $aspect_tolerance} [format "core aspect is %.3f" $aspect]
check {$core_width > $core_height} "the long axis of the core is not east-west"

# UTILIZATION
# Fill and decap cells (CORE SPACER) are left out, so a routed layout reads the same as its
# placement. Antenna diodes count.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$utilization >= $utilization_low && $utilization <= $utilization_high} \
  [format "utilization %.2f%% lies outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]

# MACROS
set macros [dict create]
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  if {![regexp {strip[^0-9]*([0-9]+)} [$inst getName] -> strip]} {
    check 0 "macro [$inst getName] has no strip index"
    continue
  }
  dict set macros $master $strip $inst
}
check {$macro_count == 16} "$macro_count macros, not 16"
set x_scale [expr {$core_width / $plan_width}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
foreach master [list $tile_buffer_master $state_memory_master] {
  for {set strip 0} {$strip < 8} {incr strip} {
    if {![dict exists $macros $master $strip]} {
      check 0 "strip $strip has no $master"
      continue
    }
    set inst [dict get $macros $master $strip]
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
    check {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1} "$name lies outside the core"
    set pair [expr {$strip / 2}]
    set even [expr {$strip % 2 == 0}]
    if {$master eq $tile_buffer_master} {
      set x_plan [expr {$core_x0 + ($plan_tile_buffer_x0 + $pair * $plan_pair_step) * $x_scale}]
      set orient [expr {$even ? "R0" : "MX"}]
      if {$even} {
        check {$y1 <= $centre_y && $centre_y - $y1 <= $pair_gap} "$name is not just below the centre line"
      } else {
        check {$y0 >= $centre_y && $y0 - $centre_y <= $pair_gap} "$name is not just above the centre line"
      }
    } else {
      set x_plan [expr {$core_x0 + ($plan_state_memory_x0 + $pair * $plan_pair_step) * $x_scale}]
      set orient [expr {$even ? "MX" : "R0"}]
      if {$even} {
        check {$y0 - $core_y0 < $trunk_width_vss} "$name is not on the south edge"
      } else {
        check {$core_y1 - $y1 < $trunk_width_vdd} "$name is not on the north edge"
      }
    }
    check {[$inst getOrient] eq $orient} "$name is [$inst getOrient], not $orient"
    check {abs($x0 - $x_plan) <= $position_tolerance} [format "%s is at x %.2f, not %.2f" $name $x0 $x_plan]
  }
}

# KEEP-OUTS
# No cell may sit in a macro's halo, which is wider on the pin edge.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[to_um [$box xMin]] - $macro_halo}]
  set x1 [expr {[to_um [$box xMax]] + $macro_halo}]
  set y0 [expr {[to_um [$box yMin]] - ([$inst getOrient] eq "R0" ? $macro_pin_halo : $macro_halo)}]
  set y1 [expr {[to_um [$box yMax]] + ([$inst getOrient] eq "MX" ? $macro_pin_halo : $macro_halo)}]
  lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout macro kx0 ky0 kx1 ky1
    if {$x0 < $kx1 - 0.001 && $x1 > $kx0 + 0.001 && $y0 < $ky1 - 0.001 && $y1 > $ky0 + 0.001} {
      incr intruders
      if {$intruders <= 10} {
        puts "cell [$inst getName] lies in the keep-out of $macro"
      }
    }
  }
}
check {$intruders == 0} "$intruders cells lie in macro keep-outs"
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check {$unplaced == 0} "$unplaced instances are not placed"

# PIN SIDES AND LAYERS
set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_half [expr {$centre_share * ($die_x1 - $die_x0) / 2.0}]
set signal_pins 0
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    check 0 "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      set side ""
      if {abs($x0 - $die_x0) < 0.01} {
        set side west
      } elseif {abs($x1 - $die_x1) < 0.01} {
        set side east
      } elseif {abs($y0 - $die_y0) < 0.01} {
        set side south
      } elseif {abs($y1 - $die_y1) < 0.01} {
        set side north
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        check {$layer eq $supply_layer} "supply pin $name is on $layer"
        check {$side in {west east}} "supply pin $name is not on a short end"
        dict incr supply_pins "$name $side"
        continue
      }
      incr signal_pins
      check {$layer in $metal_order} "pin $name is on $layer"
      set centre_x [expr {($x0 + $x1) / 2.0}]
      set central [expr {abs($centre_x - $die_centre_x) <= $centre_half}]
      if {[string match s_axis_* $name] || $name in {clk_core rst_core_n}} {
        check {$side eq "south" && $central} "pin $name is not at the south edge centre"
      } elseif {[string match m_axis_* $name]} {
        check {$side eq "north" && $central} "pin $name is not at the north edge centre"
      } else {
        check {$side eq "west"} "pin $name is not on the west edge"
      }
    }
  }
}
check {$signal_pins == $signal_port_bits} "$signal_pins signal pins, the interface has $signal_port_bits"
foreach rail {VDD VSS} {
  foreach side {west east} {
    set count [expr {[dict exists $supply_pins "$rail $side"] ? [dict get $supply_pins "$rail $side"] : 0}]
    check {$count == 3} "$rail has $count pins on the $side end, not 3"
  }
}

# ROUTING LAYERS
# No signal wire above Metal5, and nothing at all on TopMetal2. A routed net's shapes are read
# with the shape iterator, since a wire object has no method that lists them. A via counts at
# its top layer.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_wires 0
set routed_nets 0
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr high_wires
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {![$shape isVia]} {
      set layer [$shape getTechLayer]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [[$shape getVia] getTopLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "$high_wires wire shapes lie above $top_signal_layer or on TopMetal2"

# SCAN CHAINS
set scan_masters [dict values $scan_twins]
set domain_of [dict create]
foreach clock {clk_core clk_cfg} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getId] $clock
  }
}
set flop_count 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $scan_masters} {
    incr flop_count
  } elseif {[dict exists $scan_twins [$master getName]]} {
    incr plain_flops
  }
}
check {$plain_flops == 0} "$plain_flops flops are not scan flops"
check {$flop_count > 0} "the design has no scan flops"

# The sinks of a scan net, followed through buffers, delay cells and inverters. Each sink
# carries the number of inversions on its way, which repair keeps even.
proc follows {master} {
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The cells that a net drives, as instance, master and pin, and the nets that a cell drives.
proc net_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend inputs [list $inst [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $inputs
}

proc driven_nets {inst} {
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

proc scan_sinks {net} {
  set sinks {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $inversions]
      }
    }
    foreach input [net_inputs $net] {
      lassign $input inst master pin
      if {$master in $::scan_masters && $pin eq "SCD"} {
        lappend sinks [list flop $inst $inversions]
      } elseif {$master eq $::lockup_master && $pin eq "D"} {
        lappend sinks [list lockup $inst $inversions]
      } elseif {[follows $master]} {
        set next [expr {$inversions + [string match sg13g2_inv_* $master]}]
        foreach output [driven_nets $inst] {
          lappend nets [list $output $next]
        }
      }
    }
  }
  return $sinks
}

set chained 0
set chain_lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check 0 "chain $chain has no scan_in port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domain ""
  set last ""
  set latched 0
  set ended 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      check 0 "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] with [llength $sinks] scan loads"
      break
    }
    lassign [lindex $sinks 0] kind item inversions
    check {$inversions % 2 == 0} "chain $chain inverts on its way to [expr {$kind eq {port} ? $item : [$item getName]}]"
    if {$kind eq "port"} {
      check {$item eq "scan_out\[$chain\]"} "chain $chain ends on port $item"
      set ended 1
      break
    }
    if {$kind eq "lockup"} {
      set latched 1
      set net [[$item findITerm Q] getNet]
      continue
    }
    set next_domain [expr {[dict exists $domain_of [$item getId]] ? [dict get $domain_of [$item getId]] : "none"}]
    check {$next_domain ne "none"} "chain $chain passes [$item getName], which has no clock"
    if {$domain ne "" && $next_domain ne $domain} {
      check {$latched} "chain $chain changes from $domain to $next_domain without a lockup latch"
    }
    set domain $next_domain
    set latched 0
    set last $item
    incr length
    if {$length > $flop_count} {
      check 0 "chain $chain loops"
      break
    }
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      check 0 "chain $chain ends at [$item getName], whose Q is open"
      break
    }
  }
  if {$ended} {
    check {$length > 0} "chain $chain holds no flop"
    if {$last ne ""} {
      check {![string match $synchronizer_pattern [$last getName]]} \
        "chain $chain ends on synchronizer flop [$last getName]"
    }
  }
  incr chained $length
  lappend chain_lengths $length
}
check {$chained == $flop_count} "the chains hold $chained of $flop_count scan flops"

# The scan enable must reach every scan flop through a buffer tree, in its own polarity.
set enable_sinks 0
set enable_inverted 0
set enable_fanout 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inversions
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE" && $master in $scan_masters} {
      incr enable_sinks
      if {$inversions % 2} {
        incr enable_inverted
      }
    } elseif {[follows $master]} {
      set next [expr {$inversions + [string match sg13g2_inv_* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $next]
        }
      }
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
check {$enable_inverted == 0} "$enable_inverted scan flops see scan_en inverted"
check {$enable_sinks == $flop_count} "scan_en reaches $enable_sinks of $flop_count scan flops"
check {$enable_fanout <= $fanout_limit} "a scan_en tree net has $enable_fanout loads, over $fanout_limit"

# SPARE CELLS
# Groups are found by name (spare_<group>_<kind>). Each must hold every spare master once and
# the tie cells of its inputs, lie FIXED inside the core and out of the keep-outs, and every
# placed cell must lie within the limit of a complete group's centre, Manhattan. After a
# metal-only change, a group with a used spare still counts for that limit but is no longer
# complete, and the cells beyond the limit of every complete group are reported.
check {abs($spare_reach - $spare_distance_limit) < 0.001} "flow spare reach is $spare_reach, not $spare_distance_limit"
set spare_groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  dict lappend spare_groups $group $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set group_count [dict size $spare_groups]
check {$group_count > 0} "the layout has no spare group"
set numbers [lsort -integer [dict keys $spare_groups]]
check {$group_count == 0 || [lindex $numbers end] == $group_count - 1} \
  "spare groups are not numbered 0 to [expr {$group_count - 1}] without a gap"

# Loads of a net off the scan path, followed through buffers and inverters. An unused spare
# flop still drives the next scan input from its Q.
proc functional_loads {net} {
  set count 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {![string match {scan_out\[*\]} [$bterm getName]]} {
        incr count
      }
    }
    foreach input [net_inputs $net] {
      lassign $input inst master pin
      if {($master in $::scan_masters && $pin eq "SCD") || ($master eq $::lockup_master && $pin eq "D")} {
        continue
      }
      if {![follows $master]} {
        incr count
        continue
      }
      lappend nets {*}[driven_nets $inst]
    }
  }
  return $count
}

# A spare is used when an input other than the flop's clock and scan pins is not tied in its
# group, or when an output drives a load. A tie counts once it drives a cell outside its group.
proc spare_used {inst group} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$master eq $::spare_flop_master && [$mterm getName] in {CLK SCE SCD}} {
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}
          || ![string match spare_${group}_* [[$driver getInst] getName]]} {
        return 1
      }
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      if {[llength [$net getBTerms]]} {
        return 1
      }
      foreach load [$net getITerms] {
        if {![string match spare_${group}_* [[$load getInst] getName]]} {
          return 1
        }
      }
    } elseif {$master eq $::spare_flop_master} {
      if {[functional_loads $net]} {
        return 1
      }
    } else {
      return 1
    }
  }
  return 0
}

# Used spares and the base table
set used_pins [dict create]
set base_spares [dict create]
if {$eco} {
  set stream [open $used_list]
  set header [gets $stream]
  check {$header eq "instance\tpin\tnet"} "$used_list does not begin with the header instance, pin, net"
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || "" in $fields} {
      check 0 "$used_list holds a malformed line: $line"
      continue
    }
    lassign $fields name pin net
    if {[dict exists $used_pins $name $pin]} {
      check 0 "$used_list lists $name $pin twice"
      continue
    }
    dict set used_pins $name $pin $net
  }
  close $stream

  set base_table $::env(CHECK_SPARE_BASE)
  set stream [open $base_table]
  set header [gets $stream]
  check {[string match "group\tinstance\tmaster\tx\ty\torient*" $header]} \
    "$base_table does not begin with the header of a spare table"
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] group name master x y orient
    dict set base_spares $name [list $master $x $y $orient]
  }
  close $stream
  check {[dict size $base_spares] > 0} "$base_table lists no spare"
  foreach name [dict keys $base_spares] {
    check {[$block findInst $name] ne "NULL"} "spare $name of the base layout is gone"
  }
  foreach name [dict keys $used_pins] {
    check {[dict exists $base_spares $name]} "$used_list lists $name, which is not a spare of the base layout"
  }
}

set centres {}
set used_groups {}
set used_count 0
dict for {group insts} $spare_groups {
  set masters [lmap inst $insts {[$inst getMaster] getName}]
  set whole 1
  foreach master $spare_masters {
    set count [llength [lsearch -all -exact $masters $master]]
    if {$count != 1} {
      check 0 "spare group $group holds $count $master"
      set whole 0
    }
  }
  foreach tie {sg13g2_tielo sg13g2_tiehi} {
    check {$tie in $masters} "spare group $group has no $tie"
  }
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    check {[$inst getPlacementStatus] eq "FIRM"} "spare $name is [$inst getPlacementStatus], not FIXED"
    check {$bx0 >= $core_x0 && $by0 >= $core_y0 && $bx1 <= $core_x1 && $by1 <= $core_y1} "spare $name lies outside the core"
    foreach keepout $keepouts {
      lassign $keepout macro kx0 ky0 kx1 ky1
      check {!($bx0 < $kx1 - 0.001 && $bx1 > $kx0 + 0.001 && $by0 < $ky1 - 0.001 && $by1 > $ky0 + 0.001)} \
        "spare $name lies in the keep-out of $macro"
    }

    # Against the base layout and the list. A listed spare is held to the list alone.
    if {$eco} {
      if {![dict exists $base_spares $name]} {
        check 0 "spare $name is not in $base_table"
      } else {
        lassign [dict get $base_spares $name] base_master base_x base_y base_orient
        lassign [$inst getLocation] ix iy
        check {$master eq $base_master} "spare $name is $master, not $base_master as in $base_table"
        check {abs([to_um $ix] - $base_x) < 0.001 && abs([to_um $iy] - $base_y) < 0.001 && [$inst getOrient] eq $base_orient} \
          [format "spare %s lies at %.2f %.2f %s, not at %.2f %.2f %s as in %s" $name [to_um $ix] [to_um $iy] \
             [$inst getOrient] $base_x $base_y $base_orient $base_table]
      }
      set used [spare_used $inst $group]
      if {[dict exists $used_pins $name]} {
        lappend used_groups $group
        incr used_count
        set listed [dict get $used_pins $name]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set pin [$mterm getName]
          if {![dict exists $listed $pin]} {
            check 0 "$used_list gives no net for spare $name $pin"
            continue
          }
          set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
          set expected [dict get $listed $pin]
          set plain [string map {\\ {}} $net]
          set plain_expected [string map {\\ {}} $expected]
          check {$plain eq $plain_expected} \
            "spare $name $pin is on [expr {$net eq {} ? {no net} : $net}], not on $expected as listed"
          dict unset listed $pin
        }
        foreach pin [dict keys $listed] {
          check 0 "$used_list lists pin $pin of spare $name, which $master does not have"
        }
        continue
      }
      if {$used} {
        lappend used_groups $group
        incr used_count
        check 0 "spare $name is used but not listed in $used_list"
      }
    }

    # Inputs: tied in the group, but the flop's clock, scan enable and scan data.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$master eq $spare_flop_master && $pin in {CLK SCE SCD}} {
        check {$net ne "NULL"} "spare flop $name has $pin open"
        continue
      }
      set driver [expr {$net eq "NULL" ? "" : [$net getFirstOutput]}]
      set tie [expr {$driver in {"" NULL} ? "" : [[[$driver getInst] getMaster] getName]}]
      check {$tie in {sg13g2_tielo sg13g2_tiehi} && [string match spare_${group}_* [[$driver getInst] getName]]} \
        "spare $name $pin is not tied in its group"
      if {$master eq $spare_flop_master && $pin eq "RESET_B"} {
        check {$tie eq "sg13g2_tiehi"} "spare flop $name has its reset tied active"
      }
      if {$master eq $spare_gate_master && $pin eq "CLK"} {
        check {$tie eq "sg13g2_tielo"} "spare clock gate $name has its clock not tied low"
      }
    }
  }
  if {$whole} {
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {$group ni $used_groups}]]
  }
}
set complete [lsearch -all -inline -index 3 $centres 1]

set worst 0.0
set worst_cell ""
set far 0
set worst_complete 0.0
set worst_complete_cell ""
set far_complete 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set nearest 1e9
  set nearest_complete 1e9
  foreach item $centres {
    lassign $item group gx gy unused
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$unused} {
      set nearest_complete [expr {min($nearest_complete, $distance)}]
    }
  }
  if {$nearest_complete > $spare_distance_limit} {
    incr far_complete
  }
  if {$nearest_complete > $worst_complete} {
    set worst_complete $nearest_complete
    set worst_complete_cell [$inst getName]
  }
  if {$nearest > $spare_distance_limit} {
    incr far
    if {$far <= 10} {
      puts [format "cell %s at %.1f %.1f um is %.1f um from the nearest spare group" [$inst getName] $x $y $nearest]
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {!$eco} {
  check {$far == 0} [format "%d cells lie farther than %.0f um from a complete spare group" $far $spare_distance_limit]
} else {
  check {$far == 0} [format "%d cells lie farther than %.0f um from a complete or used spare group" \
    $far $spare_distance_limit]
  puts [format "coverage left for the next change: %d cells lie farther than %.0f um from a complete spare group\
    (%d of %d groups complete), worst %.1f um (%s)" $far_complete $spare_distance_limit [llength $complete] \
    $group_count $worst_complete $worst_complete_cell]
}

# RESULT
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%, %d cells" \
  $core_width $core_height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $utilization $cell_count]
puts [format "area: cells %.2f um2, macros %.2f um2, core %.2f um2, %d routed nets" \
  $cell_area $macro_area [expr {$core_width * $core_height}] $routed_nets]
puts [format "spares: %d groups, %d complete, %.2f um2, utilization without them %.2f%%, worst distance %.1f um (%s)" \
  $group_count [llength $complete] $spare_area [expr {$utilization - 100.0 * $spare_area / ($core_width * $core_height)}] \
  $worst $worst_cell]
if {$eco} {
  set used_groups [lsort -integer -unique $used_groups]
  puts "used spares: $used_count found (groups [expr {$used_groups eq {} ? {none} : $used_groups}]),\
    $used_list names [dict size $used_pins]"
}
if {[llength $chain_lengths]} {
  puts "scan: $chained flops in [llength $chain_lengths] chains of [tcl::mathfunc::min {*}$chain_lengths]\
    to [tcl::mathfunc::max {*}$chain_lengths], scan_en fanout at most $enable_fanout"
}
puts "[expr {$checks - [llength $failures]}] passed, [llength $failures] failed"
if {[llength $failures]} {
  error "floorplan check failed"
}
