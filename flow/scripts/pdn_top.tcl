source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take sign-off's 0.01 and M7's capacitance.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.47030E-01

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and mesh
# M2 and M8 run the same way, so the rails reach the mesh through M5 straps
# like the bank's own. Stacks through V6 need a 0.078 um cut pitch and V8 a
# 0.114 um one, or the default arrays break the deck's spacing, so every stack
# takes the larger. A stack under a 1.6 um M8 strap gets M6 pads as long as
# the strap is wide, past the deck's 0.64 um maximum M6 width, so the stacks
# down to M5 keep five rows of cuts (pads of 0.51 um).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: the M8 straps drop onto their M5 supply pins
define_pdn_grid -name bank -macro -cells pbm_bank -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5

# The H-tree's M6 and M7 reservation would stop the stacks that cross it, and
# pdngen then finds the spine's centre unfed (PDN-0179). We lift it for pdngen
# and put it back, so the tree routes between those stacks later.
set block [ord::get_db_block]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M6 M7} && [$box xMin] < [[$block getDieArea] xMax] - [um 160]} {
    lappend reserved [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach item $reserved {
  odb::dbObstruction_create $block {*}$item
}
puts "pdn: [llength $reserved] H-tree obstructions restored"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn
