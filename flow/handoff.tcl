source [file dirname [info script]]/setup.tcl
read_stage final
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# MODE CONSTRAINTS
# Extracted first, so that the port budgets count from the routed tree.
extract_for_timing handoff_$mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/${design}_$mode.sdc

# ABSTRACT
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
