# Top clock tree: H-tree to the bank taps, register tree from the spine, repair

source $::env(FLOW_DIR)/scripts/load.tcl

# bank insertion delay
# The top's registers are balanced to the banks' registers, which see the clock
# one bank tree after their clock pin. The routed bank's views carry that tree in
# their arcs, and the view stage writes its mean register arrival per corner.
# Without those views (before the bank is routed) we read copies of the budget
# views shifted by an assumed insertion: setup earlier, hold and clock to output
# later. The assumed fast figure is the slow one scaled by 0.6, the ratio of the
# H-tree's own tap arrivals at the two corners.
if {[info exists ::env(BANK_VIEWS_DIR)]} {
  set bank_insertion {}
  foreach corner {slow fast} tag {ss ff} {
    set file [open $::env(BANK_VIEWS_DIR)/pbm_bank_insertion_$tag.txt]
    dict set bank_insertion $corner [string trim [read $file]]
    close $file
  }
} else {
  set bank_insertion {slow 250 fast 150}
}
puts "cts: bank insertion $bank_insertion ps"

proc shift_bank_view {source_lib target_lib library insertion} {
  set in [open $source_lib]
  set out [open $target_lib w]
  set kind ""
  set value_pattern {(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\("([^"]*)"\)}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*(\S+)\s*\)} $line -> name]} {
      set line [string map [list $name $library] $line]
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)} $line -> pin type]} {
      set kind [expr {$pin eq "core_clk" ? $type : ""}]
    }
    set sign [expr {$kind eq "setup_rising" ? -1 : $kind in {hold_rising rising_edge} ? 1 : 0}]
    if {$sign != 0} {
      set result ""
      while {[regexp -indices $value_pattern $line -> key values]} {
        lassign $values first last
        set numbers [split [string range $line $first $last] ,]
        append result [string range $line 0 [expr {$first - 1}]] [join [lmap number $numbers { expr {[string trim $number] + $sign * $insertion} }] ", "]
        set line [string range $line [expr {$last + 1}] end]
      }
      set line "$result$line"
    }
    puts $out $line
  }
  close $in
  close $out
}

if {![info exists ::env(BANK_VIEWS_DIR)]} {
  file mkdir $out_dir/lib
  foreach corner {slow fast} {
    set copy $out_dir/lib/pbm_bank_${corner}_inserted.lib
    shift_bank_view $out_dir/bank_views/pbm_bank_$corner.lib $copy pbm_bank_inserted_$corner [dict get $bank_insertion $corner]
    read_liberty -corner $corner $copy
  }
}

load_stage $::env(IN_ODB)
pad_store_cells
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report $out_dir/reports/4_cts.rpt
file mkdir [file dirname $report]
set start [clock seconds]

set_routing_layers -signal $route_layers -clock $route_layers
set ::clock_tree_built 1
read_flow_sdc

# H-tree to the taps
source $::env(FLOW_DIR)/scripts/htree.tcl
set htree_nets_all [concat [list $core_net] $htree_nets]
foreach inst $htree_insts {
  $inst setPlacementStatus FIRM
}
# global_connect skips dont_touch cells, so the tree's cells join the supplies first.
global_connect
set_dont_touch [lmap inst $htree_insts { $inst getName }]
set_dont_touch [lmap net $htree_nets_all { $net getName }]

# tail clock gates
# Each sub-list's eleven tail registers are placed by bit, in the storage's bit
# columns, so they spread over its whole width. One gate's net across the
# storage put its registers well behind the rest of the top, so each gate is
# cloned, one copy for every group of its registers within 20 um, at the
# group's centre. The copies' clock pins are sinks of the register tree.
# Each copy is an ICGx3, because an ICGx1 gave its two or three registers
# up to 162 ps of clock slew at SS on the tree stage's estimate.
set tail_master [$db findMaster ICGx3_ASAP7_75t_R]
set tail_reach [um 20]
set tail_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_qm/u_lists/*u_tail_gate/u_cell} [$inst getName]]} {
    lappend tail_gates $inst
  }
}
if {[llength $tail_gates] == 0} {
  error "cts: no tail clock gates in u_qm/u_lists"
}
set tail_sublists [llength $tail_gates]
foreach inst $tail_gates {
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set copy 0
  while {[llength $sinks]} {
    lassign [lindex $sinks 0] - first_x first_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink - x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $tail_reach} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    if {$copy == 0} {
      set gate $inst
      $gate swapMaster $tail_master
    } else {
      set gate [odb::dbInst_create $block $tail_master [$inst getName]_copy$copy]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gclk getName]_copy$copy]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      lappend tail_gates $gate
    }
    $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $gate setPlacementStatus PLACED
    incr copy
  }
}
global_connect
pad_store_cells
detailed_placement
puts "cts: [llength $tail_gates] tail gates for $tail_sublists sub-lists"

# clock gates at their registers
# The placer leaves a gate near the logic of its enable, up to the width of
# the spine away from its registers. Each gate moves to the middle of its
# registers, so that it joins their region and its tree starts among them.
set moved_gates 0
foreach iterm [$top_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_tail_gate* [$inst getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$gclk getITerms] {
    if {[$load getInst] ne $inst} {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  lassign [$inst getLocation] x y
  if {$count && abs($sum_x / $count - $x) + abs($sum_y / $count - $y) > [um 20]} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved_gates
  }
}
detailed_placement
puts "cts: $moved_gates clock gates moved to their registers"

# roots of the top's registers
# One tree from the spine's centre spread the top's registers over 160 ps:
# the egress output registers, behind one gate at the east edge, came 80 ps
# after the free registers, and the tail registers 30 ps before them. The
# ninth branch now feeds a root buffer in each third of the die along the
# spine (ingress, hub, egress) for the free registers and the small gates,
# and every gate of 64 registers or more is a root of its own. Each root gets
# its own tree and is balanced to the banks below.
set die [$block getDieArea]
set third [expr {([$die xMax] - [$die xMin]) / 3}]
set region_names {west centre east}
set region_loads {west {} centre {} east {}}
set roots {}
set root_pins {}
foreach iterm [$top_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL" && [llength [$gclk getITerms]] > 64} {
      dict set roots [$inst getName] $inst
      dict set root_pins [$inst getName] CLK
      continue
    }
  }
  lassign [$inst getLocation] x y
  set index [expr {min(2, max(0, ($x - [$die xMin]) / $third))}]
  dict lappend region_loads [lindex $region_names $index] $iterm
}
set region_nets {}
foreach region $region_names {
  set loads [dict get $region_loads $region]
  if {[llength $loads] == 0} {
    error "cts: no top registers in the $region region"
  }
  # A clock gate weighs as much as its registers, so that the root stands
  # among the registers that it clocks.
  set sum_x 0
  set sum_y 0
  set weight 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    set count 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gclk [[$inst findITerm GCLK] getNet]
      set count [expr {$gclk eq "NULL" ? 1 : max(1, [llength [$gclk getITerms]] - 1)}]
    }
    lassign [$inst getLocation] x y
    incr sum_x [expr {$count * $x}]
    incr sum_y [expr {$count * $y}]
    incr weight $count
  }
  set net [odb::dbNet_create $block clock_top_$region]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] htree_top_$region]
  $root setLocation [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $top_net
  [$root findITerm Y] connect $net
  dict set roots htree_top_$region $root
  dict set root_pins htree_top_$region A
  lappend region_nets $net
  puts [format "cts: %s region, %d loads for %d registers, root at %.1f %.1f um" $region [llength $loads] $weight \
    [expr {$sum_x / $weight / double($dbu)}] [expr {$sum_y / $weight / double($dbu)}]]
}
puts "cts: [expr {[dict size $roots] - 3}] clock gates of over 64 registers are roots of their own"
global_connect
detailed_placement

# register tree
# The regions' nets and the gated nets are listed, because the builder makes
# a tree only for listed nets and would rebuffer the H-tree without the list.
# ring_clk gets an ordinary tree of its own.
set gated {}
foreach net [concat $region_nets [list $top_net]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $tail_gates $inst] < 0} {
      set gclk [[$inst findITerm GCLK] getNet]
      if {$gclk ne "NULL"} {
        lappend gated [$gclk getName]
      }
    }
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]
puts "cts: [llength $gated] gated nets and [llength $tail_gates] tail gates"
# The east root's registers of the queue manager stand in the channels beside
# far banks. Without obstruction awareness the builder put its buffers over the
# banks, legalising moved them away, and nine registers hung on one 195 um net at
# 315 ps of clock slew and 631 ps of arrival, which cost the hub's paths into
# bank 0 85 ps of setup at the tree stage (top_r14_route). With both options the
# same placement read -10.2 ps there, those registers 223 ps of slew.
clock_tree_synthesis -clk_nets [join [concat [lmap net $region_nets { $net getName }] [list [$ring_net getName]] $gated]] \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  -obstruction_aware -repair_clock_nets

source $::env(FLOW_DIR)/scripts/clock_local.tcl

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "pbm_bank" && ![string match ICG* $cell]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tap_spread {} {
  global arrivals
  set values [lmap name [dict keys $arrivals] { lindex [pin_arrival $name/core_clk slow] 1 }]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

source $::env(FLOW_DIR)/scripts/htree_parasitics.tcl

proc register_arrivals {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + $late}]
  }
  return [list $low $high [expr {$sum / [llength $pins]}]]
}

# far registers
# On top_r15_route's tree stage 20 register clock pins read over 70 ps at SS,
# up to 223 ps on one net that spans 160 um. With local buffers the same
# placement read none over 70 ps and 68.9 ps at worst.
refresh_parasitics placement
if {[llength [add_local_clock_buffers [slow_clock_nets [register_clock_pins] 70.0] BUFx6f_ASAP7_75t_L clock_local 30]]} {
  global_connect
  detailed_placement
}

# balance with the banks
# The top's registers should see the clock when the banks' registers do, at
# the tap's arrival plus the bank's own insertion. Each region's buffers go in
# series ahead of its root until its mean agrees within half a buffer.
refresh_parasitics placement
set registers [register_clock_pins]
if {[llength $registers] == 0} {
  error "cts: no top registers on core_clk"
}
set tap_mean 0.0
dict for {name arrival} $arrivals {
  set tap_mean [expr {$tap_mean + [lindex [pin_arrival $name/core_clk slow] 1]}]
}
set tap_mean [expr {$tap_mean / [dict size $arrivals]}]
set target [expr {$tap_mean + [dict get $bank_insertion slow]}]

# the root that clocks a register: up the clock path through buffers and small gates
proc root_of {pin} {
  global roots
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "cts: no root above [get_full_name $pin]"
}
set region_pins {}
foreach pin $registers {
  dict lappend region_pins [root_of $pin] $pin
}

set balance_pads {}
foreach region [dict keys $roots] {
  if {![dict exists $region_pins $region]} {
    error "cts: no registers below $region"
  }
  set pins [dict get $region_pins $region]
  set root [dict get $roots $region]
  set root_pin [dict get $root_pins $region]
  # Pads are never taken out again, so each round adds only whole pads that
  # stay under the target, starting from a generous 20 ps a pad (a BUFx4f
  # measured 17 to 18 ps at SS in the first trial of these roots).
  set chain {}
  set pad_delay 20.0
  set previous_count 0
  for {set round 1} {$round <= 4} {incr round} {
    lassign [register_arrivals $pins] low high mean
    puts [format "cts: %s round %d, %d registers %.1f to %.1f ps, mean %.1f, target %.1f, %d pads" \
      $region $round [llength $pins] $low $high $mean $target [llength $chain]]
    if {[llength $chain] > $previous_count} {
      set pad_delay [expr {max(1.0, ($mean - $previous_mean) / ([llength $chain] - $previous_count))}]
    }
    set count [expr {int(floor(($target - $mean) / $pad_delay + 0.25))}]
    if {$count <= 0 || $round == 4} {
      break
    }
    set previous_mean $mean
    set previous_count [llength $chain]
    lassign [$root getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set number [llength $chain]
      set label [string map {/ _ . _ \[ _ \] _} $region]
      # A net and a cell of one name break the netlist's readers, and STA then
      # dropped the pads' parasitics (STA-1652), so the two names differ.
      set pad [odb::dbInst_create $block [$db findMaster $htree_pad_master] ${label}_pad$number]
      $pad setLocation [expr {$x - ($number + 1) * [um 0.5]}] $y
      $pad setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_${label}_pad$number]
      $net setSigType CLOCK
      set input [$root findITerm $root_pin]
      set feed [$input getNet]
      $input disconnect
      $input connect $net
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $net
      lappend chain $pad
    }
    detailed_placement
    refresh_parasitics placement
  }
  set balance_pads [concat $balance_pads $chain]
}
if {[llength $balance_pads]} {
  global_connect
  set_dont_touch [lmap pad $balance_pads { $pad getName }]
}
# Repair must not buffer the feed to the roots, or the regions fall apart again.
set_dont_touch [$top_net getName]

# repair and legalize
# The SDC is read again so that the port budgets count from the propagated mean.
read_flow_sdc
refresh_parasitics placement
# Repair here reads placement estimates, which the routed top exceeds: on
# placement L, 1,056 pins broke the slew limit at global route and 3,518 on
# the extracted route (median 358 ps against 320, up to 907 ps at the inputs
# of the wire buffers that placement spaces up to 150 um apart). The slew and
# capacitance margins and a shorter wire limit are set for that.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
detailed_placement
refresh_parasitics placement
repair_timing -setup -max_passes 2 -repair_tns 0
puts "cts: taps at SS after setup repair [tap_spread]"
refresh_parasitics placement
puts "cts: taps at SS with the tree's SPEF read again [tap_spread]"
# Setup is missed on most endpoints at this stage, and hold repair would
# otherwise refuse any buffer on a path that shares a net with them.
repair_timing -hold -allow_setup_violations
detailed_placement
refresh_parasitics placement

# A second pass starts from the legalized placement and a fresh estimate. On
# the first top placement it took repair's own worst hold slack from -33 to
# -23 ps, though the stage's final report still shows -62 ps at SS.
repair_timing -hold -allow_setup_violations
detailed_placement
check_placement
refresh_parasitics placement

# reports
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_design_area}
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
set violations [format "slew violations %d, capacitance violations %d, fanout violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set report_file [open $report a]
puts $report_file "\n$violations"
close $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

# tap report
set taps_report [open $out_dir/reports/htree_taps.rpt w]
puts $taps_report "# Generated by flow/scripts/cts_top.tcl from STA with placement parasitics and the H-tree's drawn wires (ps from core_clk)"
puts $taps_report [format "%-10s %10s %10s %10s %10s" tap ss_early ss_late ff_early ff_late]
set columns {slow {} fast {}}
foreach name [lsort [dict keys $arrivals]] {
  lassign [pin_arrival $name/core_clk slow] ss_early ss_late
  lassign [pin_arrival $name/core_clk fast] ff_early ff_late
  dict lappend columns slow $ss_late
  dict lappend columns fast $ff_late
  puts $taps_report [format "%-10s %10.1f %10.1f %10.1f %10.1f" $name $ss_early $ss_late $ff_early $ff_late]
}
foreach corner {slow fast} {
  set values [dict get $columns $corner]
  puts $taps_report [format "spread %-4s %.1f (late arrivals)" $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set registers [register_clock_pins]
lassign [register_arrivals $registers] low high mean
puts $taps_report [format "top registers %d, late arrival (worst corner) min %.1f max %.1f mean %.1f" [llength $registers] $low $high $mean]
puts $taps_report [format "bank registers at slow, taken as tap plus %.1f ps: mean %.1f" [dict get $bank_insertion slow] $target]
puts $taps_report [format "balance pads %d, H-tree pads %s" [llength $balance_pads] [dict values $pads]]
close $taps_report

puts "cts: elapsed [expr {[clock seconds] - $start}] s"
save_stage 4_cts
