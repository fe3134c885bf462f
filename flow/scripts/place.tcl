source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set report $out_dir/reports/3_place.rpt
file mkdir [file dirname $report]

# routing layers for estimates and congestion
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# global placement
global_placement -timing_driven -routability_driven -skip_io -density $place_density
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# reports
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}

save_stage 3_place
write_def $out_dir/3_place.def

# congestion, after the checkpoint
global_route -allow_congestion -congestion_report_file $out_dir/reports/3_place_congestion.rpt
