source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set report $out_dir/reports/3_place.rpt
file mkdir [file dirname $report]

# routing layers for estimates
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Global placement and repair leave some cells deep inside the blocked pin channels and halos,
# pulled there by SRAM pins. The legalizer then carried them up to 75 um sideways into the
# west column, so we first lift each one straight north to the blockage's top edge.
proc lift_out_of_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set lifted 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x [$box yMax]
        incr lifted
        break
      }
    }
  }
  puts "place: lifted $lifted cells out of blockages"
}

# global placement
global_placement -timing_driven -routability_driven -skip_io -density $place_density
lift_out_of_blockages
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# port buffers and electrical repair
# The SDC's fanout limit makes repair_design build trees for scan_en, core_reset and the
# staging selects. Without it, slew repair chained buffers along each net's Steiner tree.
estimate_parasitics -placement
buffer_ports
repair_design
lift_out_of_blockages
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
lift_out_of_blockages
detailed_placement
check_placement

# reports
estimate_parasitics -placement
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1}

save_stage 3_place
write_def $out_dir/3_place.def
