lassign $argv out_dir top
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# CELLS
# Scan flops, clock gates and latches appear only where the RTL or the scan
# insertion places them, and hold delay cells only where layout repairs hold.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
  sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1
}

# REGISTERS
# Registers keep their names and polarity so that the equivalence checker and
# the sign-off netlist comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set parameters {}
if {[info exists ::env(MERGE_DEPTH)] && $::env(MERGE_DEPTH) ne ""} {
  lappend parameters -parameter MERGE_DEPTH=$::env(MERGE_DEPTH)
}
read_rtl -top $top {*}$parameters {*}$sources

# UNITS
# A size report keeps the named units as modules, so that their cells can be counted. The
# netlist of the flow is always flat.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# An always-enabled gate would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/masthead_enc.v
