source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set ::clock_tree_built 1
read_flow_sdc
set report $out_dir/reports/5_2_droute.rpt
file mkdir [file dirname $report]

# The top's route runs alone on the build machine's 15 cores, so it takes fourteen threads.
set_thread_count 14

# The guides are the global route's, saved in the database. The route stops
# after 12 iterations and keeps its markers, which the report counts. On
# placement J the route still held 4,679 violations after eleven iterations
# and nearly three hours, with later iterations falling by about a tenth each
# and running on few threads (a few dense windows), so 32 iterations would
# have taken about five hours. On placement L, 13 iterations (0 to 12) took
# 1 h 53 min. The markers left go to the ECO and the report.
# Markers are also written every second iteration, because the top's route
# has run for hours with thousands of violations whose places were unknown.
set_routing_layers -signal $route_layers -clock $clock_route_layers
# The router takes its own access points and writes them back at its end,
# where stale preferred ones made it abort (see the global route).
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
detailed_route -output_drc $out_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 12 -verbose 1 -or_seed 1
# The route is saved before the tree's wiring is rewritten: an error there
# once ended the session in a crash and took 80 minutes of routing with it.
save_stage 5_2_route_wires
source $::env(FLOW_DIR)/scripts/htree_wires.tcl
save_stage 5_2_route

tee -file $report {check_antennas}
set drc_count 0
if {[file exists $out_dir/reports/5_2_route_drc.rpt]} {
  set drc [open $out_dir/reports/5_2_route_drc.rpt]
  set drc_count [regexp -all {violation type} [read $drc]]
  close $drc
}
tee -append -file $report [list puts "detailed route: $drc_count violations left"]
