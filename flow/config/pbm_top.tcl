# pbm_top settings, by stage

set design pbm_top

# synthesis
# The hierarchy is kept so that the floorplan can find the hub and the column merges by name.
set synth_flatten 0
set synth_vts {L R}
set flop_vt L
set synth_blackboxes {pbm_bank}
set extra_lefs [list $::env(OUT_DIR)/bank_views/pbm_bank.lef]
set extra_libs {}
# Up to placement the banks are timed by their budget views. From the clock tree on,
# the flow names the routed bank's own views, one per corner.
set corner_libs [dict create]
if {[info exists ::env(BANK_VIEWS_DIR)]} {
  foreach corner {slow typical fast} tag {ss tt ff} {
    dict set corner_libs $corner [list $::env(BANK_VIEWS_DIR)/pbm_bank_$tag.lib]
  }
} else {
  foreach corner {slow fast} {
    dict set corner_libs $corner [list $::env(OUT_DIR)/bank_views/pbm_bank_$corner.lib]
  }
}

# placement and repair
set flow_vts {L R SL}
set place_density 0.45
# The global placer pads every cell by one site on each side. The sub-list
# store (u_qm/u_lists) keeps a site on each side through every legalization
# of placement, the tree stage and the global route. Without padding, the
# store's 10 um bins came to 55 to 86% at global route on top_r16_route, and
# its detailed route left 3,394 violations there after 11 iterations, mostly
# end-of-line and short markers on M2 to M4.
set place_padding 1
set store_padding 1
set store_pattern u_qm/u_lists/*
set route_layers M2-M7

# floorplan
set edge_strip 10.0
set bank_channel 12.0
set spine_height 120.0
set core_margin 1.08
set tap_keepout 3.0
set htree_width 2.0
set hub_units {u_admit u_qm u_egress}
# The store lies at the hub's east end, where top_r16_route's cells met the
# region's edge at x 310 um with the bins outside it at 5 to 12%.
set hub_density 0.32

# power grid
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 25.0

# repair and routing after the clock tree
set setup_margin 0
set hold_margin 5
set route_adjustment 0.25
# The tree was built against M5's resistance. Left on M2 and M3, its global
# routes came out 200 to 290 ps later at the top's registers.
set clock_route_layers M5-M7

# padding of the store's cells for the legalizer, in every session that legalizes
proc pad_store_cells {} {
  global store_pattern store_padding
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $store_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      dpl::set_padding_inst $inst $store_padding $store_padding
      incr count
    }
  }
  if {$count == 0} {
    error "pad_store_cells: no cells match $store_pattern"
  }
  puts "padding: $count store cells padded by $store_padding site(s) on each side"
}
