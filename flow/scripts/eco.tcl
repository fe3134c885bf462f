source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(ECO_STAGE)
set report $out_dir/reports/$stage.rpt
file mkdir [file dirname $report]

# timing on the routed wires, extracted in a session of its own
# The placement estimate goes in first, so every net that the repairs add or change
# is timed on an estimated wire. Without it those nets had no parasitics at all, and
# hold repair judged its buffers on pin loads alone. The SPEF is read for each corner,
# because a single read left FF hold 2 ps away from sign-off's on the same layout.
proc read_routed_parasitics {} {
  global out_dir stage flow_corners
  estimate_parasitics -placement
  foreach corner $flow_corners {
    read_spef -corner $corner $out_dir/${stage}_before.spef
  }
}
read_routed_parasitics

proc violating_ends {min_max margin} {
  set corner [expr {$min_max eq "max" ? "slow" : "fast"}]
  return [find_timing_paths -path_delay $min_max -corner $corner -slack_max [expr {$margin - 0.0001}] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
proc summary {label} {
  global report
  set slew_pins [sta::max_slew_violation_count]
  set text [format "%s: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps (%d endpoints), %d pins over the slew limit" \
    $label [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] \
    [llength [violating_ends max 0]] [sta::worst_slack -min] [llength [violating_ends min 0]] $slew_pins]
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}
close [open $report w]
summary "before"

# The repairs keep margins for what the ECO cannot see: the final wires of the nets
# it reroutes, and flat timing, which reads hold inside a bank 4 to 6 ps worse than
# the bank alone. Each ps of hold margin costs about 250 hold buffers here, and the
# hold buffers must stay under 8% of the cell area.
set eco_setup_margin 15
set eco_hold_margin 12

# threshold swaps
# R, L and SL cells of one function and size share footprint and pins, so a swap
# keeps every wire. Cells on paths under the setup margin at SS step to the next
# faster threshold, and cells on paths under the hold margin at FF step back where
# their own setup slack allows. A round that opens a new miss on the other check
# takes back the swaps on its paths.
set vt_order {R L SL}
proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return $vt
  }
  return {}
}
proc footprint {name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name {}]
}
set std_cells 0
set sl_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr std_cells
  if {[vt_of [$master getName]] eq "SL"} {
    incr sl_cells
  }
}
# The specification allows 25% SLVT cells, and the swaps stop at 24%.
set sl_limit [expr {int(0.24 * $std_cells)}]

proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [vt_of [$master getName]] eq {}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Path objects last only until the next search or edit, so each path is read out
# at once into its endpoint and the instances of its data part.
proc violations {min_max margin} {
  set block [ord::get_db_block]
  set result {}
  foreach path_end [violating_ends $min_max $margin] {
    set insts {}
    foreach point [get_property $path_end points] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cells] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name [lindex $cells 0]]]
      if {$inst ne "NULL"} {
        dict set insts [$inst getName] $inst
      }
    }
    lappend result [list [get_full_name [get_property $path_end endpoint]] [dict values $insts]]
  }
  return $result
}

proc swap {inst vt} {
  global db sl_cells
  set old [[$inst getMaster] getName]
  set new_master [$db findMaster "[footprint $old]_ASAP7_75t_$vt"]
  if {$new_master eq "NULL"} {
    return 0
  }
  if {[vt_of $old] eq "SL"} {
    incr sl_cells -1
  }
  if {$vt eq "SL"} {
    incr sl_cells
  }
  replace_cell [$inst getName] [$new_master getName]
  return 1
}

proc swap_round {check margin other other_margin step} {
  global vt_order sl_cells sl_limit
  set ends [violations $check $margin]
  if {[llength $ends] == 0} {
    return {0 0}
  }
  set other_before [dict create]
  foreach end [violations $other $other_margin] {
    dict set other_before [lindex $end 0] 1
  }
  set changed [dict create]
  foreach end $ends {
    foreach inst [lindex $end 1] {
      set name [$inst getName]
      if {[dict exists $changed $name] || ![swappable $inst]} {
        continue
      }
      set vt [vt_of [[$inst getMaster] getName]]
      set index [expr {[lsearch -exact $vt_order $vt] + $step}]
      if {$index < 0 || $index >= [llength $vt_order]} {
        continue
      }
      set next [lindex $vt_order $index]
      if {$next eq "SL" && $sl_cells >= $sl_limit} {
        continue
      }
      # A cell slows down only where its own worst setup slack at SS keeps 30 ps.
      if {$step < 0} {
        set worst 1e9
        foreach pin [get_pins -of_objects [get_cells $name]] {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst < 30.0} {
          continue
        }
      }
      if {[swap $inst $next]} {
        dict set changed $name [list $inst $vt]
      }
    }
  }
  set undone 0
  foreach end [violations $other $other_margin] {
    if {[dict exists $other_before [lindex $end 0]]} {
      continue
    }
    foreach inst [lindex $end 1] {
      set name [$inst getName]
      if {[dict exists $changed $name]} {
        swap $inst [lindex [dict get $changed $name] 1]
        dict unset changed $name
        incr undone
      }
    }
  }
  return [list [expr {[dict size $changed] + $undone}] $undone]
}

set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  lassign [swap_round max $eco_setup_margin min 0 1] count undone
  if {$count == 0} {
    break
  }
  incr setup_swaps [expr {$count - $undone}]
  summary "setup swaps, round $round: $count cells to a faster threshold, $undone taken back"
}
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [swap_round min $eco_hold_margin max 0 -1] count undone
  if {$count == 0} {
    break
  }
  incr hold_swaps [expr {$count - $undone}]
  summary "hold swaps, round $round: $count cells to a slower threshold, $undone taken back"
}
set file [open $report a]
puts $file "eco: $setup_swaps threshold swaps for setup, $hold_swaps for hold, SL cells $sl_cells of $std_cells (limit $sl_limit)"
close $file

# The swaps leave their nets marked for a new estimate, which stops the repairs
# below (EST-0104). Estimating again and reading the SPEF back clears the marks,
# and the SPEF still holds because no wire changed.
read_routed_parasitics
summary "after the swaps"

# cells and connections before the edits
# A threshold swap keeps the footprint, so it counts as no change here.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [[$inst getMaster] getName]]]
}
proc connections {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connected [$net getName] [connections $net]
  }
}

# sizing and buffers
remove_fillers
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental
# Sign-off read six of the bank's pins 3% over the slew limit after an earlier ECO.
repair_design -slew_margin 5
# With estimated wires in place, a buffer removal stopped the incremental global
# route (GRT-0703), so setup repair keeps the existing buffers.
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
summary "after sizing and buffers"

# Only new and resized cells are legalized. With every cell free, 6,193 nets lost
# their wires for the same edits, against 3,599 with the rest held.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [footprint [[$inst getMaster] getName]]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets to route again
# A net loses its wires when its connections changed or one of its cells moved or
# changed footprint. Untouched nets keep theirs.
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $connected $name] || [dict get $connected $name] ne [connections $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [footprint [[$inst getMaster] getName]]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]

# The router stitches its wires at the edges of its windows, which lie on the
# gcell grid. Where such a stitch falls inside a pin of the same net, with every
# access point of that pin across the line, a later window whose edge is that line
# finds the pin but none of its access points and stops with DRT-1231. Those nets
# lose their wires too and are joined again from their guides.
proc split_on_pins {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set found [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {[dict exists $lines_x $x] || [dict exists $lines_y $y]} {
          lappend ends [list [[$decoder getLayer] getName] $x $y]
        }
      }
    }
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        foreach end $ends {
          lassign $end end_layer x y
          if {[$layer getName] eq $end_layer && $x >= [$box xMin] && $x <= [$box xMax] &&
              $y >= [$box yMin] && $y <= [$box yMax]} {
            dict set found [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  return $found
}
set split [split_on_pins $block]
dict for {name pin} $split {
  if {![dict exists $touched $name]} {
    dict set touched $name [$block findNet $name]
    puts "eco: $name is stitched on the grid inside $pin"
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
tee -append -file $report [list puts "eco: [dict size $touched] nets routed again ($changed_nets changed, [dict size $split] stitched on the grid inside a pin)"]
global_route -end_incremental -congestion_report_file $out_dir/reports/${stage}_congestion.rpt

set drc_file $out_dir/reports/${stage}_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 32 -verbose 1 -or_seed 1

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

# reports, with the rerouted nets still on estimates
summary "after the route"
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1}

save_stage $stage
