# RESET TREES
# Each synchronized reset clears its whole domain in the cycle after the clk_core edge that
# sets it, and what the clears change is timed to the next edge (constraints/resets.sdc). The
# tree builder of the clock stage builds each reset net, from the test bypass multiplexer to
# every load, as a balanced tree of buffers, under a clock that stands only for the build. The
# clock is deleted after it, the real clocks are ideal again, and the tree's cells and nets are
# kept from every later repair.
proc build_reset_trees {} {
  set built 0
  foreach pattern $::reset_synchronizer_outputs {
    lassign [reset_tree_root $pattern] flop mux
    set net [[$mux findITerm X] getNet]

    # THE BUILD
    # Timing-driven placement buffers the net on its own; those buffers go first.
    set placed [reset_tree_buffers $net]
    if {[llength $placed] > 0} {
      remove_buffers {*}[lmap inst $placed {$inst getName}]
      set net [[$mux findITerm X] getNet]
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    create_clock -name reset_tree_build -period [get_property [get_clocks clk_core] period] \
      [get_pins "[glob_quoted [$mux getName]]/X"]
    clock_tree_synthesis -clk_nets [list [$net getName]] -buf_list $::reset_tree_cells \
      -sink_clustering_size $::cluster_size -apply_ndr none -max_slew $::reset_tree_slew
    delete_clock [get_clocks reset_tree_build]
    unset_propagated_clock [all_clocks]

    # LEAVES
    # The builder sizes a leaf for the slew above. A leaf that drives clears alone takes the
    # smaller leaf cell, since no clear needs a clock's edge, and is left to the timing repair,
    # which sizes up the leaves of late clears.
    set cells [reset_tree_buffers $net]
    set leaf_master [[ord::get_db] findMaster $::reset_tree_leaf_cell]
    set resized 0
    set kept {}
    foreach inst $cells {
      set leaf 1
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {!$leaf} {
        lappend kept $inst
      } elseif {[[$inst getMaster] getName] ne $::reset_tree_leaf_cell} {
        $inst swapMaster $leaf_master
        incr resized
      }
    }

    # KEPT AS BUILT
    set_dont_touch [get_nets [glob_quoted [$net getName]]]
    foreach inst $kept {
      set_dont_touch [get_cells [glob_quoted [$inst getName]]]
      set_dont_touch [get_nets [glob_quoted [[[$inst findITerm X] getNet] getName]]]
    }
    puts "reset tree: [$flop getName] through [$mux getName] to $loads loads, [llength $cells] buffers,\
      $resized leaves resized"
    incr built [llength $cells]
  }
  return $built
}

# The synchronizer's output register and the test bypass multiplexer that drives its tree,
# found through any buffers that the repairs put between them.
proc reset_tree_root {pattern} {
  set flops [get_cells -hierarchical $pattern]
  if {[llength $flops] != 1} {
    error "reset tree: $pattern matches [llength $flops] registers"
  }
  set flop [sta::sta_to_db_inst $flops]
  set sync_net [[$flop findITerm Q] getNet]
  set sync_nets [list $sync_net]
  foreach buffer [reset_tree_buffers $sync_net] {
    lappend sync_nets [[$buffer findITerm X] getNet]
  }

  # THE BYPASS MULTIPLEXER
  # The synchronizer's output enters it on A0, the leg that test_mode low selects.
  set muxes {}
  foreach net $sync_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "A0"} {
        lappend muxes $inst
      }
    }
  }
  if {[llength $muxes] != 1} {
    error "reset tree: [$flop getName] drives [llength $muxes] bypass multiplexers"
  }
  set mux [lindex $muxes 0]
  return [list $flop $mux]
}

# The buffers that a net reaches through buffers alone.
proc reset_tree_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
