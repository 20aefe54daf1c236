source flow/setup.tcl

# INPUTS
foreach name {GRID_DB GRID_CURRENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file readable $::env(GRID_DB)]} {
  error "no readable database at $::env(GRID_DB)"
}
set output_dir $::env(GRID_CURRENTS)
file mkdir $output_dir
set target_mw $grid_power_mw
if {[info exists ::env(GRID_POWER_MW)] && $::env(GRID_POWER_MW) ne ""} {
  set target_mw $::env(GRID_POWER_MW)
}

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
foreach library [list \
    $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/libs.ref/sg13g2_sram/lib/${tile_buffer_master}_typ_1p20V_25C.lib \
    $kit_dir/libs.ref/sg13g2_sram/lib/${state_memory_master}_typ_1p20V_25C.lib] {
  read_liberty $library
}
read_db $::env(GRID_DB)
read_sdc $::env(FUNC_SDC)

# INSTANCE POWER
# No workload has been simulated on this layout, so the vectorless estimate at the default
# activity sets how the load is spread, and its total is scaled to the target power.
set scene [sta::cmd_scene]
set powers {}
set estimate 0.0
foreach cell [get_cells *] {
  set power [lindex [sta::instance_power $cell $scene] 3]
  lappend powers [get_full_name $cell] $power
  set estimate [expr {$estimate + $power}]
}
if {$estimate <= 0.0} {
  error "the power estimate is zero"
}
set scale [expr {$target_mw / 1000.0 / $estimate}]
foreach {name power} $powers {
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
puts [format "grid currents: vectorless estimate %.1f mW, scaled by %.3f to %.1f mW" \
  [expr {$estimate * 1000.0}] $scale $target_mw]

# SOLUTION
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -enable_em \
    -em_outfile $output_dir/$net.current.csv -voltage_file $output_dir/$net.voltage.csv
}
