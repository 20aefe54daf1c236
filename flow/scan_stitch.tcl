set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]

# SCAN FLOPS BY DOMAIN
# In shift mode clk_cfg equals clk_core, but the two trees differ, so a chain that changes
# domain passes a lockup latch there.
set domain_of [dict create]
foreach clock {clk_core clk_cfg} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getId] $clock
  }
}
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set flops {}
set unclocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![dict exists $domain_of [$inst getId]]} {
    puts "scan: [$inst getName] has no clock in func mode"
    incr unclocked
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [dict get $domain_of [$inst getId]] $x $y [gate_of $inst]]
}
if {$unclocked > 0} {
  error "$unclocked scan flops have no clock"
}
set flop_total [llength $flops]
if {$flop_total < $scan_chain_count} {
  error "only $flop_total scan flops for $scan_chain_count chains"
}

# ORDER BY LOCATION AND CLOCK GATE
# Chains take equal bands of the block from south to north. Each chain leaves the west end
# along the south half of its band and comes back along the north half, so that its scan_in
# and scan_out nets stay at the west end with the pins. The clk_cfg flops, which all sit at
# the west end, lead the chain, so that it changes domain once. The flops behind one clock
# gate stay together at the place of their mean location, because a link between two gated
# branches needs a hold buffer for the derate on their unshared clock paths.
proc group_places {flops} {
  set sum_x [dict create]
  set sum_y [dict create]
  set count [dict create]
  foreach flop $flops {
    lassign $flop inst domain x y gate
    if {$gate eq ""} {
      continue
    }
    if {![dict exists $count $gate]} {
      dict set count $gate 0
      dict set sum_x $gate 0
      dict set sum_y $gate 0
    }
    dict incr count $gate
    dict set sum_x $gate [expr {[dict get $sum_x $gate] + $x}]
    dict set sum_y $gate [expr {[dict get $sum_y $gate] + $y}]
  }
  set placed {}
  foreach flop $flops {
    lassign $flop inst domain x y gate
    set place_x $x
    set place_y $y
    if {$gate ne ""} {
      set place_x [expr {[dict get $sum_x $gate] / [dict get $count $gate]}]
      set place_y [expr {[dict get $sum_y $gate] / [dict get $count $gate]}]
    }
    lappend placed [list $place_x $place_y $gate $x $y $flop]
  }
  return $placed
}

# Flops in order of place along x, one gate's flops together, eastward or westward.
proc along_x {placed direction} {
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
  set placed [lsort -integer $order -index 3 $placed]
  set placed [lsort -index 2 $placed]
  set placed [lsort -real $order -index 0 $placed]
  return [lmap item $placed {lindex $item 5}]
}

set by_y [lsort -real -index 1 [lsort -index 2 [group_places $flops]]]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_total / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_total / $scan_chain_count - 1}]
  set band [lrange $by_y $first $last]
  set cfg_flops [lmap item $band {expr {[lindex $item 5 1] eq "clk_cfg" ? $item : [continue]}}]
  set core_flops [lmap item $band {expr {[lindex $item 5 1] eq "clk_core" ? $item : [continue]}}]
  set half [expr {[llength $core_flops] / 2}]
  set ordered [concat [along_x $cfg_flops east] \
    [along_x [lrange $core_flops 0 [expr {$half - 1}]] east] \
    [along_x [lrange $core_flops $half end] west]]

  # No chain may end on a synchronizer stage, so the last other flop is moved to the end.
  set tail [lindex $ordered end 0]
  if {[string match $synchronizer_pattern [$tail getName]]} {
    for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $synchronizer_pattern [[lindex $ordered $i 0] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $chain holds only synchronizer flops"
    }
    set moved [lindex $ordered $i]
    set ordered [concat [lreplace $ordered $i $i] [list $moved]]
  }
  lappend chains $ordered
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set tie_high [$db findMaster $tie_high_master]
set lockup [$db findMaster $lockup_master]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous {}
  foreach flop [lindex $chains $chain] {
    lassign $flop inst domain x y gate
    if {$previous ne {} && [lindex $previous 1] ne $domain} {
      # Lockup latch, transparent while the launching clock is low.
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    set previous $flop
  }

  # The scan output is released from its constant driver and joined to the last flop.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set drivers [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $drivers] == 1} {
      set driver [[lindex $drivers 0] getInst]
      if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $scan_out connect $net
}

# REPORT
set domains [dict create clk_core 0 clk_cfg 0]
foreach flop $flops {
  dict incr domains [lindex $flop 1]
}
set lengths [lmap chain $chains {llength $chain}]
puts "scan: $flop_total flops ([dict get $domains clk_core] clk_core, [dict get $domains clk_cfg] clk_cfg)\
  in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
