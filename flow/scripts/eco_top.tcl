source $::env(FLOW_DIR)/scripts/load.tcl

# Top ECO on the routed database: threshold-voltage swaps only.
#
# The kit's R, L and SL cells of one function and size share one footprint and
# one pin layout (only the implant differs), so a swap needs no new wiring and
# leaves every routed wire as it is. Slew, capacitance and hold buffers follow
# in the next stage (eco_route_top.tcl), which routes the nets that it touches.
#
# Setup: every cell on a path that misses setup at SS steps to the next faster
# threshold (R, then L, then SL), round by round, while SL cells stay within
# the share that the specification allows. Hold: cells on a path that misses
# hold at FF step back to a slower threshold where their own worst setup slack
# leaves room. A round whose swaps open a new miss on the other check is
# partly undone: the cells of the new misses go back.

load_stage $::env(IN_ODB)
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(ECO_STAGE)
set report $out_dir/reports/$stage.rpt
file mkdir [file dirname $report]

# timing on the routed wires, extracted in a session of its own
read_spef $out_dir/${stage}_before.spef
proc summary {label} {
  global report
  set text [format "%s: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps (%d endpoints)" $label \
    [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] [llength [violating_ends max]] \
    [sta::worst_slack -min] [llength [violating_ends min]]]
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}
proc violating_ends {min_max} {
  set corner [expr {$min_max eq "max" ? "slow" : "fast"}]
  return [find_timing_paths -path_delay $min_max -corner $corner -slack_max -0.0001 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
close [open $report w]
summary "before"

# tap trim
# The tree stage balances the taps on its own RC model. The extractor gives
# the tree's wires, which keep double spacing to everything, 25 to 40% less
# capacitance than that model's per-um figure, and the long branches lose
# the most: on top_r12_route the taps spread over 40.0 ps at SS on the
# extracted route against 12.8 ps in the model, u_bank6 earliest. Here the
# taps are read on the extracted wires and trimmed by threshold swaps of the
# tree's own cells, which share their footprints, so no drawn wire moves.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbm_bank"} {
    lappend taps [$inst getName]
  }
}
set taps [lsort $taps]
proc tap_arrival {bank} {
  tee -quiet -variable text [list report_arrival -scene slow $bank/core_clk]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising arrival at $bank/core_clk"
  }
  return $late
}
proc tap_spread {} {
  global taps
  set values [lmap bank $taps { tap_arrival $bank }]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# the tree's cells above each tap, from its clock pin back to the root
set tree_cells {}
foreach bank $taps {
  set net [[[$block findInst $bank] findITerm core_clk] getNet]
  set cells {}
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match htree_* [$inst getName]]} {
      break
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  dict set tree_cells $bank $cells
}
set vt_order {R L SL}
proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    return $vt
  }
  return {}
}
proc with_vt {name vt} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$vt"]
}
proc step_vt {inst direction} {
  global vt_order db
  set name [[$inst getMaster] getName]
  set index [expr {[lsearch -exact $vt_order [vt_of $name]] + $direction}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return {}
  }
  set master [$db findMaster [with_vt $name [lindex $vt_order $index]]]
  if {$master eq "NULL"} {
    return {}
  }
  return $master
}

# Each step tries every cell that lies above the latest tap and not above the
# earliest (to a faster threshold), and every cell above the earliest and not
# above the latest (to a slower one), and keeps the swap that narrows the
# spread most.
set spread [tap_spread]
set spread_before $spread
set trims 0
for {set step 1} {$step <= 40 && $spread > 6.0} {incr step} {
  set arrivals [lmap bank $taps { list $bank [tap_arrival $bank] }]
  set earliest [lindex [lsort -real -index 1 $arrivals] 0 0]
  set latest [lindex [lsort -real -index 1 $arrivals] end 0]
  set best {}
  set best_spread $spread
  foreach {side direction other} [list $latest 1 $earliest $earliest -1 $latest] {
    foreach name [dict get $tree_cells $side] {
      if {$name in [dict get $tree_cells $other]} {
        continue
      }
      set inst [$block findInst $name]
      set old [$inst getMaster]
      set new [step_vt $inst $direction]
      if {$new eq {}} {
        continue
      }
      # The tree's cells are dont_touch, which only a swap of their own lifts.
      $inst setDoNotTouch 0
      $inst swapMaster $new
      set trial [tap_spread]
      $inst swapMaster $old
      $inst setDoNotTouch 1
      if {$trial < $best_spread - 0.2} {
        set best [list $inst $new]
        set best_spread $trial
      }
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best inst new
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch 1
  set spread $best_spread
  incr trims
}
set file [open $report a]
puts $file [format "tap trim: %d tree cells swapped, tap spread at SS %.1f to %.1f ps on the extracted route" $trims $spread_before $spread]
foreach bank $taps {
  tee -quiet -variable text [list report_arrival -scene fast $bank/core_clk]
  regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early fast
  puts $file [format "  %s %.1f ps at SS, %.1f ps at FF" $bank [tap_arrival $bank] $fast]
}
close $file
summary "after the tap trim"

# cells that may be swapped
# Clock cells, the H-tree's dont_touch cells, macros and physical cells stay.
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
# The specification allows 25% SLVT cells; the ECO stops at 24%.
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

# Each violating endpoint with the instances on its path's data part (after
# the launching clock pin). Path objects last only until the next search or
# netlist edit, so everything is read out at once.
proc violations {min_max} {
  set block [ord::get_db_block]
  set result {}
  foreach path_end [violating_ends $min_max] {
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
  set new_master [$db findMaster [with_vt $old $vt]]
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

# setup rounds
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [violations max]
  if {[llength $ends] == 0} {
    break
  }
  set hold_before [dict create]
  foreach end [violations min] {
    dict set hold_before [lindex $end 0] 1
  }
  set changed {}
  set seen [dict create]
  foreach end $ends {
    foreach inst [lindex $end 1] {
      set name [$inst getName]
      if {[dict exists $seen $name] || ![swappable $inst]} {
        continue
      }
      dict set seen $name 1
      set vt [vt_of [[$inst getMaster] getName]]
      set index [lsearch -exact $vt_order $vt]
      if {$index < 0 || $index == [llength $vt_order] - 1} {
        continue
      }
      set next [lindex $vt_order [expr {$index + 1}]]
      if {$next eq "SL" && $sl_cells >= $sl_limit} {
        continue
      }
      if {[swap $inst $next]} {
        lappend changed [list $inst $vt]
      }
    }
  }
  if {[llength $changed] == 0} {
    break
  }
  # new hold misses: their cells go back
  set undone 0
  set changed_names [dict create]
  foreach item $changed {
    dict set changed_names [[lindex $item 0] getName] [lindex $item 1]
  }
  foreach end [violations min] {
    if {[dict exists $hold_before [lindex $end 0]]} {
      continue
    }
    foreach inst [lindex $end 1] {
      set name [$inst getName]
      if {[dict exists $changed_names $name]} {
        swap $inst [dict get $changed_names $name]
        dict unset changed_names $name
        incr undone
      }
    }
  }
  incr setup_swaps [expr {[llength $changed] - $undone}]
  summary "setup round $round: [llength $changed] cells to a faster threshold, $undone undone for new hold misses"
}

# hold rounds
# A cell may slow down only where its own worst setup slack at SS keeps 30 ps.
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [violations min]
  if {[llength $ends] == 0} {
    break
  }
  set setup_before [dict create]
  foreach end [violations max] {
    dict set setup_before [lindex $end 0] 1
  }
  set changed {}
  set seen [dict create]
  foreach end $ends {
    foreach inst [lindex $end 1] {
      set name [$inst getName]
      if {[dict exists $seen $name] || ![swappable $inst]} {
        continue
      }
      dict set seen $name 1
      set vt [vt_of [[$inst getMaster] getName]]
      set index [lsearch -exact $vt_order $vt]
      if {$index <= 0} {
        continue
      }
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
      if {[swap $inst [lindex $vt_order [expr {$index - 1}]]]} {
        lappend changed [list $inst $vt]
      }
    }
  }
  if {[llength $changed] == 0} {
    break
  }
  set undone 0
  set changed_names [dict create]
  foreach item $changed {
    dict set changed_names [[lindex $item 0] getName] [lindex $item 1]
  }
  foreach end [violations max] {
    if {[dict exists $setup_before [lindex $end 0]]} {
      continue
    }
    foreach inst [lindex $end 1] {
      set name [$inst getName]
      if {[dict exists $changed_names $name]} {
        swap $inst [dict get $changed_names $name]
        dict unset changed_names $name
        incr undone
      }
    }
  }
  incr hold_swaps [expr {[llength $changed] - $undone}]
  summary "hold round $round: [llength $changed] cells to a slower threshold, $undone undone for new setup misses"
}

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

# reports
set file [open $report a]
puts $file "eco: $setup_swaps threshold swaps for setup, $hold_swaps for hold, SL cells $sl_cells of $std_cells (limit $sl_limit), no cell added or moved, no wire changed"
close $file
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1}

save_stage $stage
