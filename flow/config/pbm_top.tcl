# pbm_top settings, by stage

set design pbm_top

# synthesis
set synth_flatten 1
set synth_vts {L R}
set flop_vt L
set synth_blackboxes {pbm_bank}
set extra_lefs [list $::env(OUT_DIR)/../bank/pbm_bank.lef]
set extra_libs {}

# placement and repair
set flow_vts {L R SL}
set place_density 0.60

# floorplan
set edge_strip 10.0
set bank_channel 12.0
set spine_height 40.0
set core_margin 1.08
set tap_keepout 3.0
set htree_width 2.0
