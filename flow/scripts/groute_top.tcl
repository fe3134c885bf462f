source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
pad_store_cells
set ::clock_tree_built 1
read_flow_sdc
set report $out_dir/reports/5_1_groute.rpt
file mkdir [file dirname $report]

# The tree builder gives each tree's root net a wide-spacing rule. The router
# drops such a rule only net by net, each after a full round of overflow
# iterations (about ten minutes here), so the rules come off first. The H-tree
# is drawn, not routed, and keeps its own spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: wide-spacing rule taken off $ndr_nets clock nets"

# layers
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
pin_access

# The top's router took two to three minutes for each overflow iteration and had
# not converged after fifty. The route stops after a few and keeps its overflow,
# which the detailed router then clears or reports. The tenth of the nets with
# the least slack go first and are kept off the resistive low layers, which took
# the worst slack from -509.5 to -300.0 ps on the same placement.
global_route -congestion_iterations 8 -critical_nets_percentage 10 -resistance_aware -allow_congestion \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt -verbose

# repair on global-route parasitics
# The H-tree is drawn, so its nets take the SPEF that the tree stage wrote from
# the drawn shapes. Left to the estimator, they had no wire at all, and the
# taps came out 140 ps early.
source $::env(FLOW_DIR)/scripts/htree_parasitics.tcl
refresh_parasitics global_routing
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}

# Slew first, on the routed estimate: 423 pins at 10 minutes on placement N,
# where placement F once took 45 minutes for 680.
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_1_congestion_final.rpt

# second round
# Legalizing the repairs and routing them again took placement N's route from
# 0.0 to -86.4 ps and hold from +5.0 to -9.7 ps. A second round on the new
# route brought it back to -20.0 ps and +4.5 ps in 15 minutes.
refresh_parasitics global_routing
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_1_congestion_second.rpt
check_placement

# Access points are taken again once repair has resized and added cells. A
# second pin access over the first one's preferred access points aborted with
# a double free in dbITerm::setAccessPoint, in both detailed routes of
# top_r13_route and in pin_access alone on that run's global route. With every
# instance pin's preferred access points cleared first, it completed in 4
# minutes on the same database.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
pin_access

# reports
refresh_parasitics global_routing
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1}

save_stage 5_1_groute
