source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
set report $out_dir/reports/$stage.rpt
file mkdir [file dirname $report]

# The top's route runs alone on the machine, so it takes twelve threads.
set_thread_count 12

# timing on the routed wires, extracted in a session of its own
read_spef $out_dir/${stage}_before.spef
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# where every cell stands before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# edits
# The H-tree's cells and nets are dont_touch from the tree stage, and its wires
# are FIXED, so the repairs and the router leave it as drawn.
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement

# Nets whose pins were moved, resized or added lose their wires, so the router
# joins them again. Untouched nets keep theirs.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
tee -append -file $report [list puts "eco: [dict size $touched] nets rerouted"]
# The incremental route takes 50 overflow iterations unless told otherwise,
# and in the hub's congestion it ran over half an hour for the 11,001 nets of
# L's ECO. It gets the eight of the top's first route.
global_route -end_incremental -allow_congestion -congestion_iterations 8 \
  -congestion_report_file $out_dir/reports/${stage}_congestion.rpt -verbose

# With routed and FIXED nets in the database, the router's first iterations
# route only the nets without wires, and the rest work on the markers that the
# detailed route left. On placement L the top's route left 506 in one
# dense strip at the hub's east edge, where later iterations took three to
# five minutes each and removed about a tenth, so the pass is bounded to eight
# iterations. The bank's reroute of the nets at stuck markers is not done,
# because in that strip it would strip the wires of most of the hub's lists.
set drc_file $out_dir/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 2 -droute_end_iter 8 -verbose 1 -or_seed 1

# fill
# Each Vt has its own implant, so every flavour in use needs fillers of its own (DPL-0050).
set fillers {}
foreach vt $flow_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

set drc_count 0
if {[file exists $drc_file]} {
  set drc [open $drc_file]
  set drc_count [regexp -all {violation type} [read $drc]]
  close $drc
}
tee -append -file $report [list puts "eco: $drc_count routing violations left"]

save_stage $stage
