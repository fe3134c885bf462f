source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set block [ord::get_db_block]
set report $out_dir/reports/4_cts.rpt
file mkdir [file dirname $report]

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs well ahead
# of the flops. We take them off the clock net here and hang each one on the leaf
# net of the nearest flop cluster once the tree stands, so they share its latency.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$flop_vt \
  -buf_list [list BUFx4f_ASAP7_75t_$flop_vt BUFx6f_ASAP7_75t_$flop_vt BUFx8_ASAP7_75t_$flop_vt BUFx12f_ASAP7_75t_$flop_vt] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# SRAM clock pins onto the nearest leaf net that clocks flops. Only nets reached from
# the root through buffers count, so no SRAM ends up behind a clock gate.
proc free_tree_nets {root} {
  set nets [list $root]
  set found [dict create [$root getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach sink [[lindex $nets $i] getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
        dict set found [$output getName] 1
        lappend nets $output
      }
    }
  }
  return $nets
}
proc leaf_nets {root} {
  set leaves {}
  foreach net [free_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves [list $net [[$driver getInst] getLocation]]
        break
      }
    }
  }
  return $leaves
}
set leaves [leaf_nets $clock_net]
if {[llength $sram_clocks] > 0 && [llength $leaves] == 0} {
  error "no leaf clock net found for the SRAMs"
}
# Each SRAM clock pin takes 25 fF, so it gets a buffer of its own on the parent of the
# nearest leaf net. That buffer stands in for the leaf buffer and keeps the flops' latency.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flop_vt]
set count 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net location
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_net location
  set parent [[[[$leaf_net getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$count]
  set net [odb::dbNet_create $block sram_clknet_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign $location x y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s by %s from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$parent getName]]
  incr count
}
global_connect
detailed_placement

# Port budgets count from the mean arrival at the registers, so the SDC is read
# again with the tree in place.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# gated branches
# The builder hangs the clock gates on a tree of their own and balances it on its
# own estimate. On an earlier routed bank the staging FIFO's gated registers came out
# 1 to 9 ps (cell slots) and 14 to 16 ps (link slots) ahead of the free ones at SS,
# and every path from them into an SRAM's 50 ps hold window needed that much more
# delay. Each gate gets the delay buffer, if any, that brings its registers' mean
# arrival (SS, placement estimate) closest to the free registers'.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set clock_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_gates]
proc branch_means {} {
  global clock_gates
  set gate_of [dict create]
  foreach gate $clock_gates {
    foreach net [free_tree_nets [[$gate findITerm GCLK] getNet]] {
      dict set gate_of [$net getName] [$gate getName]
    }
  }
  set sums [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set branch free
    if {[dict exists $gate_of [[$iterm getNet] getName]]} {
      set branch [dict get $gate_of [[$iterm getNet] getName]]
    }
    dict lappend sums $branch [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {branch values} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
proc gate_offset {gate} {
  estimate_parasitics -placement
  set means [branch_means]
  return [expr {[dict get $means [$gate getName]] - [dict get $means free]}]
}
proc insert_delay {gate master} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set parent [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master gate_delay_$::gate_delays]
  set net [odb::dbNet_create $block gate_delay_net_$::gate_delays]
  incr ::gate_delays
  $net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc remove_delay {gate buffer} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set parent [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock_pin connect $parent
}
set gate_delays 0
set delay_cells [lmap size {BUFx2 BUFx3 BUFx4f BUFx6f} { [ord::get_db] findMaster ${size}_ASAP7_75t_$flop_vt }]
foreach gate $clock_gates {
  set offset [gate_offset $gate]
  set start $offset
  set added 0
  for {set step 0} {$step < 3} {incr step} {
    set best ""
    set best_offset $offset
    foreach master $delay_cells {
      set buffer [insert_delay $gate $master]
      set trial [gate_offset $gate]
      remove_delay $gate $buffer
      if {abs($trial) < abs($best_offset) - 1.0} {
        set best $master
        set best_offset $trial
      }
    }
    if {$best eq ""} {
      break
    }
    insert_delay $gate $best
    set offset $best_offset
    incr added
  }
  puts [format "cts: %s %+.1f ps against the free registers, %+.1f ps with %d delay buffers added" \
    [$gate getName] $start $offset $added]
}
detailed_placement
estimate_parasitics -placement
tee -file $report {report_clock_skew -digits 1}
tee -append -file $report {report_clock_latency -digits 1}

# repair
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1}

save_stage 4_cts
