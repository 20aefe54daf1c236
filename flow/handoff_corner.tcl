source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set scratch_dir $handoff_dir/scratch
file mkdir $scratch_dir

# ONE CORNER
# Each corner is written in a session of its own, since with several corners loaded every
# view takes the slow clock to output.
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# PARASITICS
set corner_rules $scratch_dir/rcx_$corner.rules
write_corner_rules $corner_rules [dict get $wire_cap_scale $corner]
extract_parasitics -ext_model_file $corner_rules
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef

# TIMING MODEL
# The model is written without the driving cell of the inputs, which would be counted into
# every arc.
set sdc_in [open $handoff_dir/${design}_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set model_sdc $scratch_dir/${design}_func_${corner}_model.sdc
set sdc_out [open $model_sdc w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[string match *set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
if {$dropped == 0} {
  error "no set_driving_cell line found in $handoff_dir/${design}_func.sdc"
}
read_sdc $model_sdc
set_propagated_clock [all_clocks]
# The writer drops the exception on the cfg reset's clears into the AXI4-Lite outputs, so the
# model is written with that reset's tree cut at its bypass multiplexer. The core reset's paths
# into the ports stay in the model.
source $flow_dir/reset_tree.tcl
set cfg_mux [lindex [reset_tree_root u_clock_reset.u_cfg_sync.q*] 1]
set_disable_timing -from A0 -to X [get_cells [glob_quoted [$cfg_mux getName]]]
# The writer relates every arc to clk_core; flow/model_cfg_clk.py relates the AXI4-Lite arcs to
# cfg_clk and writes the hand-off's model from this one and the figures below.
write_timing_model -library_name ${design}_$corner -cell_name $design $scratch_dir/${design}_${corner}_clk_core.lib

# REGISTER PORT ARCS
# Measured at the clock transition that the chip's harness drives (checks/chip_harness).
source $flow_dir/cfg_arcs.tcl
write_cfg_arcs $scratch_dir/${design}_${corner}_cfg_arcs.tsv $::env(HANDOFF_CLOCK_SLEW)

# TIMER'S FIGURES FOR THE MODEL'S ARCS
# The writer's late output arcs and setup arcs lie above the timer's figures; flow/model_late_arcs.py
# sets them to these. Last, since it takes the derates and loads out of the session.
source $flow_dir/late_arcs.tcl
write_model_figures $scratch_dir/${design}_${corner}_model_figures.tsv \
  $scratch_dir/${design}_${corner}_clk_core.lib
