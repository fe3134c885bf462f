source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
set report $out_dir/reports/$stage.rpt
file mkdir [file dirname $report]

# timing on the routed wires, extracted in a session of its own
read_spef $out_dir/${stage}_before.spef
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Sign-off's own extraction read the bank's first routed database 7 to 14 ps worse in
# hold and 8 ps worse in setup than this stage's, so the ECO repairs with margins.
set eco_margins {pbm_bank {15 12} pbm_top {10 10}}
lassign [dict get $eco_margins $design] eco_setup_margin eco_hold_margin

# where every cell stands before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# edits
remove_fillers
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental
# Sign-off read six of the bank's pins 3% over the slew limit after the last ECO.
repair_design -slew_margin 5
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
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
global_route -end_incremental -congestion_report_file $out_dir/reports/${stage}_congestion.rpt
set drc_file $out_dir/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 32 -verbose 1 -or_seed 1

# The second pass once held 21 markers through its last 30 iterations, about five
# hours, because the router kept their wires. Their nets lose every wire and are
# joined again from the guides.
for {set round 1} {$round <= 2} {incr round} {
  set marked [dict create]
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $name $net
      }
    }
    close $drc
  }
  if {[dict size $marked] == 0} {
    break
  }
  dict for {name net} $marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  tee -append -file $report [list puts "eco: round $round reroutes [dict size $marked] nets at the markers"]
  detailed_route -output_drc $drc_file -droute_end_iter 16 -verbose 1 -or_seed 1
}

# fill again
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
