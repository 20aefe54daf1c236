set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS
# The scan twin has the plain flop's pins plus SCD and SCE, so each flop is rebuilt under its own
# name with its nets. SCE joins scan_en now, SCD waits for the stitch after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# LEFTOVER FLOPS
# Latches and clock gates stay as they are.
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master_name] && ![string match sg13g2_*lgcp* $master_name] \
          && ![string match sg13g2_dl* $master_name]} {
      puts "scan: [$inst getName] ($master_name) has no scan twin"
      incr plain
    }
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
