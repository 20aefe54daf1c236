source [file dirname [info script]]/setup.tcl
read_stage final
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# MODE CONSTRAINTS
# Extracted first, so that the port budgets count from the routed tree. The extraction is
# passed through the hand-off's own folder, since the layout's folder stays as the finish
# stage left it.
set mode_spef $handoff_dir/scratch/${design}_$mode.spef
file mkdir $handoff_dir/scratch
extract_parasitics -ext_model_file $rc_rules
write_spef $mode_spef
read_spef $mode_spef
file delete $mode_spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff_dir/${design}_$mode.sdc

# ABSTRACT
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
