source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set report $out_dir/reports/3_2_groute_estimate.rpt
file mkdir [file dirname $report]

# same layers as the placement estimate
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# An estimate only, so the maze rounds are capped and overflow is reported, not repaired.
# The overflow table goes to the stage log.
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $out_dir/reports/3_2_congestion.rpt

# timing on routed parasitics
estimate_parasitics -global_routing
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}

save_stage 3_2_groute_estimate
