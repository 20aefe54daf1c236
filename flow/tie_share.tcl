# TIE SHARING
# repair_design gives every tied pin a tie cell of its own, 2,124 of them (15,400 um2) on the
# spin's placement, about a quarter of a point of the core. Pins of one kind that lie within
# a square of tie_share_bin microns share one tie cell, up to the library's fanout limit, and
# the shared cells are held with dont_touch so that later repairs keep them. Spare cells keep
# their own ties.
proc share_ties {bin max_loads} {
  set block [ord::get_db_block]
  set step [expr {round($bin * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins [list $master [expr {$x / $step}] [expr {$y / $step}]] $inst
  }
  set before 0
  set removed 0
  dict for {key insts} $bins {
    set master [lindex $key 0]
    set pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    incr before [llength $insts]
    for {set first 0} {$first < [llength $insts]} {incr first $max_loads} {
      set shared {}
      set loads 0
      foreach inst [lrange $insts $first [expr {$first + $max_loads - 1}]] {
        set net [[$inst findITerm $pin] getNet]
        set pins {}
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $inst} {
            lappend pins $iterm
          }
        }
        if {$shared eq ""} {
          set shared $inst
          set shared_net $net
          incr loads [llength $pins]
          continue
        }
        if {$loads + [llength $pins] > $max_loads || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach iterm $pins {
          $iterm connect $shared_net
        }
        incr loads [llength $pins]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$shared getName]]]
    }
  }
  puts "ties: $before tie cells, $removed shared away, [expr {$before - $removed}] left"
  return $removed
}
