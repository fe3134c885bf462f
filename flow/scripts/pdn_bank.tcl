source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps, with the block's supply pins on M5
# The rails reach M5 through stacked vias, and there are no M3 straps. M3 runs parallel to
# M5, so M3 straps meet nothing above them without M4 straps, and pdngen stops (PDN-0179).
# M4 straps would cross the SRAM pins' M4 escape into the channels.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs: their M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $kit_srams -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn
