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
# The ports are placed by the floorplan, and -skip_io would turn the timing-driven
# mode off, so global placement sees them.
global_placement -timing_driven -routability_driven -density $place_density
lift_out_of_blockages
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# port buffers and electrical repair
# The SDC's fanout limit makes repair_design build trees for scan_en, core_reset and the
# staging selects. Without it, slew repair chained buffers along each net's Steiner tree.
estimate_parasitics -placement
buffer_ports

# input port buffers sized for their nets
# BUFx2 port buffers on the index and valid inputs (12 to 34 fF) reached 471 ps of slew
# at SS once their nets grew in the ECO. Those get a BUFx6f (50 ps into 23 fF at SS).
# The data inputs (4 to 10 fF) keep the BUFx2. A BUFx6f on every input left 3,013
# endpoints under the tree stage's hold margin, against 1,900 with this split.
estimate_parasitics -placement
set port_buffer_limit 12.0
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^input\d+$} [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} {
    continue
  }
  set load [get_nets -of_objects [get_pins [$inst getName]/Y]]
  if {[$load capacitance [sta::cmd_scene] max] * 1e15 > $port_buffer_limit} {
    replace_cell [$inst getName] BUFx6f_ASAP7_75t_$flop_vt
    incr sized
  }
}
puts "place: $sized input port buffers sized to BUFx6f"
estimate_parasitics -placement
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
