# pbm_bank settings, by stage

set design pbm_bank

# synthesis
set synth_flatten 1
set synth_vts {L R}
set flop_vt L
set synth_blackboxes {}
set extra_lefs {}
set extra_libs {}
set corner_libs [dict create]

# placement and repair
set flow_vts {L R SL}
set place_density 0.62

# floorplan
set core_utilization 0.53
set data_channel 18.0
set stack_channel 7.0
set stack_gap 1.08
set macro_halo 1.0
set pin_pitch 0.096
set pin_group_gap 0.48
set logic_column 14.0
set core_margin 1.08
set pin_margin 2.16

# power grid
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# clock tree and repair
set cts_cluster_size 20
set cts_cluster_diameter 50
set setup_margin 0
set hold_margin 5

# routing
set route_layers M2-M5
set route_adjustment 0.25
