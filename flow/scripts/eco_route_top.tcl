source $::env(FLOW_DIR)/scripts/load.tcl

# Top ECO with new cells and wires, after the threshold swaps of the first ECO.
#
# Slew, capacitance and hold misses that the swaps cannot mend get buffers and
# sizing here, on the extracted route. Only new and resized cells are legalized,
# and only the nets that they touch lose their wires and are routed again.
# On placement L an incremental global route of 7,466 such nets sat in
# FastRoute's maze route for over three hours, and repair crashed (signal 11 in
# grt::GlobalRouter::addDirtyNet) on a database without a global route, so the
# incremental route is started before any repair. On the routed top of
# top_r12_route the repairs touched 1,949 nets.

load_stage $::env(IN_ODB)
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(ECO_STAGE)
set report $out_dir/reports/$stage.rpt
file mkdir [file dirname $report]

# timing on the routed wires
# The placement estimate goes in first, so every net that the repairs add or
# change is timed on an estimated wire, and the extracted SPEF is read for
# each corner over it.
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/${stage}_before.spef
}

proc violating_ends {min_max margin} {
  set corner [expr {$min_max eq "max" ? "slow" : "fast"}]
  return [find_timing_paths -path_delay $min_max -corner $corner -slack_max [expr {$margin - 0.0001}] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
proc summary {label} {
  global report
  set text [format "%s: setup %.1f ps (TNS %.2f ns, %d endpoints), hold %.1f ps (%d endpoints), %d pins over the slew limit" \
    $label [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] \
    [llength [violating_ends max 0]] [sta::worst_slack -min] [llength [violating_ends min 0]] \
    [sta::max_slew_violation_count]]
  set file [open $report a]
  puts $file $text
  close $file
  puts $text
}
close [open $report w]
summary "before"

# cells and connections before the edits
proc footprint {name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $name {}]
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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [[$inst getMaster] getName]]]
}
set connected [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connected [$net getName] [connections $net]
  }
}

# The H-tree's nets keep their drawn wires. Their shapes are recorded here
# and compared after the route.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend shapes [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        # The decoder's rectangle offsets are not reachable from Tcl, so a
        # patch is recorded by its place in the wire.
        lappend shapes [list rect [llength $shapes]]
      }
    }
  }
  return [lsort $shapes]
}
set htree_shapes [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net isDoNotTouch]} {
    dict set htree_shapes [$net getName] [wire_shapes $net]
  }
}
if {[dict size $htree_shapes] == 0} {
  error "eco_route_top: no H-tree nets found (dont_touch nets with a non-default rule)"
}

# scan lockup latches
# Each chain's lockup latch stands beside its bank's scan input, away from
# every leaf of the top's tree, so the tree stage gives it a local buffer. On
# top_r17_route's tree stage that brought chain 3's latch to 622.4 ps at SS,
# over the 600 ps insertion limit. The latch moves to the nearest top flop
# whose clock comes from core_clk through no clock gate, and joins that
# flop's leaf net, so it is clocked with the top's registers. Repair then
# buffers its input and output nets.
proc clock_is_free {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] core_clk] >= 0}]
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      return 0
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}
set flop_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match {SDF*} [$master getName]] && ![string match {DFF*} [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lappend flop_clocks [list $inst [$clock getNet]]
}
set free_nets [dict create]
set moved_latches 0
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend latches $inst
  }
}
if {[llength $latches] == 0} {
  error "eco_route_top: no scan lockup latches"
}
foreach latch $latches {
  lassign [$latch getLocation] latch_x latch_y
  set best {}
  foreach pair $flop_clocks {
    lassign $pair inst net
    set name [$net getName]
    if {![dict exists $free_nets $name]} {
      dict set free_nets $name [clock_is_free $net]
    }
    if {![dict get $free_nets $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net $inst]
    }
  }
  if {$best eq {}} {
    error "eco_route_top: no free clock leaf for [$latch getName]"
  }
  set old_net [[$latch findITerm CLK] getNet]
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect [lindex $best 1]
  $latch setLocation {*}[[lindex $best 2] getLocation]
  incr moved_latches

  # a local buffer left without loads goes
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set buffer [[$old_net getFirstOutput] getInst]
    if {[string match clock_local_* [$buffer getName]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "eco: %s moved %.1f um to %s, clocked from %s" [$latch getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}] \
    [[lindex $best 2] getName] [[lindex $best 1] getName]]
}
tee -append -file $report [list puts "eco: $moved_latches scan lockup latches moved to free clock leaves"]

# far registers
# Clock pins over 60 ps at TT broke sign-off's limit on top_r14_route (29 pins,
# up to 117 ps), on registers that stand apart from their tree's buffers.
# Slews at SS run about a third above those at TT, so 70 ps at SS is taken
# as the trigger.
source $::env(FLOW_DIR)/scripts/clock_local.tcl
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell ne "pbm_bank" && ![string match ICG* $cell]} {
    lappend register_pins $pin
  }
}
set local_buffers [add_local_clock_buffers [slow_clock_nets $register_pins 70.0] BUFx6f_ASAP7_75t_L clock_local 30]
tee -append -file $report [list puts "eco: [llength $local_buffers] local clock buffers"]

# port registers
# A clock gate whose port registers come more than 0.6 of sign-off's limit
# (5% of the period) before the mean arrival gets delay buffers after it
# (see clock_ports.tcl). The margin leaves room for the rerouted nets and
# for sign-off's own extraction, which read the same registers about 36 ps
# later than the flow's timer on top_r18_route's first final, all by nearly
# the same amount.
source $::env(FLOW_DIR)/scripts/clock_ports.tcl
set port_pins [port_register_pins core_clk $register_pins]
set period [get_property [get_clocks core_clk] period]
set port_buffers [delay_early_gates $register_pins $port_pins [expr {0.6 * 0.05 * $period}] \
  BUFx4f_ASAP7_75t_L clock_port_delay $report]
tee -append -file $report [list puts "eco: [llength $port_buffers] clock delay buffers after gates of early port registers"]

# repairs
# The margins cover the rerouted nets' final wires and flat timing, which read
# hold inside a bank a few ps worse than the bank alone.
set eco_setup_margin 10
set eco_hold_margin 8
remove_fillers
set_routing_layers -signal $route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -start_incremental
# Removing the fillers and starting the incremental route leave the extracted
# parasitics in a state that the repairs reject (EST-0104), so they are read
# once more.
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $out_dir/${stage}_before.spef
}
repair_design -slew_margin 5
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
summary "after sizing and buffers"

# Only new and resized cells are legalized.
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
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $htree_shapes $name]} {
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
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $htree_shapes [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]

# The router stitches its wires on the gcell grid. A stitch inside a pin of
# the same net, with every access point of that pin across the line, stops a
# later window with DRT-1231, so such nets are routed again too.
set grid [$block getGCellGrid]
set lines_x [dict create]
set lines_y [dict create]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set split 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  set name [$net getName]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched $name] ||
      [dict exists $htree_shapes $name]} {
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
  if {[llength $ends] == 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      foreach end $ends {
        lassign $end end_layer x y
        if {[$layer getName] eq $end_layer && $x >= [$box xMin] && $x <= [$box xMax] &&
            $y >= [$box yMin] && $y <= [$box yMax] && ![dict exists $touched $name]} {
          dict set touched $name $net
          incr split
        }
      }
    }
  }
}

# The global router counts each routed wire as used capacity from the start
# of the incremental route, and gives that capacity back only for a net it
# routes again while the net still has its wire. On top_r18_route the wires
# were taken off first, so the old wires of the 2,555 nets stayed counted
# beside their new routes, all in the sub-list store where the repairs are
# densest: u_qm/u_lists/net26992, 18 pins within 40 um, got guides running
# 70 um south and back, 283.7 um of wire, and its sinks read 682 ps of slew.
# So the global route ends first, and the wires left on the other touched
# nets go after it.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/${stage}_congestion.rpt
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
tee -append -file $report [list puts "eco: [dict size $touched] nets routed again ($changed_nets changed, $split stitched on the grid inside a pin)"]

# Stale preferred access points made the router abort in its write-back.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set drc_file $out_dir/reports/${stage}_drc.rpt
# The tree's nets are special nets while the router runs, as they are in the
# first detailed route, where the tree is still special wiring: the router
# keeps their shapes as fixed obstacles and leaves them alone. As routed nets,
# the router repairs them window by window and needs, inside each window, an
# access point of every pin that their wiring meets there. The tree's wiring
# meets a cell pin where the tree script puts it, not at one of the router's
# access points: on top_r17_route, htree_group0_394_first/Y has its via at
# x = 238.275 um on the pin's right bar and its preferred access point at
# x = 237.681 um, with a gcell line at 238.260 um between them, and that
# route ECO stopped with DRT-1231 on this pin.
# The router reads a special net's shapes from its special wiring only, so
# each tree net also gets a copy of its routed wiring as special wiring while
# the router runs. Without it, top_r18_route's route ECO could not see the
# tree, and sign-off's LVS found its wires shorted to clock_group0_394_feed,
# clock_group0_82_feed and clock_trunk. A wire's patch rectangles are read
# from the wire's data: the RECT entry holds the offset of the low x, and the
# three operands after it the offsets of the low y, high x and high y, from
# the point before it.
proc special_copy {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set counts [dict create boxes 0 vias 0 patches 0]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        dict incr counts vias
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        dict incr counts boxes
      }
    }
  }
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set patch 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign $point x y
      lassign [lindex $offsets $patch] x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr patch
    }
  }
  if {$patch != [llength $offsets]} {
    error "eco_route_top: [$net getName] has [llength $offsets] patch entries and $patch decoded patches"
  }
  dict set counts patches $patch
  return [list $swire $counts]
}
set swires {}
set copied [dict create boxes 0 vias 0 patches 0]
dict for {name shapes} $htree_shapes {
  set net [$block findNet $name]
  lassign [special_copy $net] swire counts
  lappend swires $swire
  dict for {key value} $counts {
    dict incr copied $key $value
  }
  $net setSpecial
}
tee -append -file $report [list puts "eco: [dict size $htree_shapes] tree nets held as special wiring while the router runs ([dict get $copied boxes] wires, [dict get $copied vias] vias, [dict get $copied patches] patches)"]
detailed_route -output_drc $drc_file -droute_end_iter 16 -verbose 1 -or_seed 1
foreach swire $swires {
  odb::dbSWire_destroy $swire
}
dict for {name shapes} $htree_shapes {
  [$block findNet $name] clearSpecial
}

# The tree must come out of the route as it went in.
set moved {}
dict for {name shapes} $htree_shapes {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    lappend moved $name
  }
}
tee -append -file $report [list puts "eco: [llength $moved] H-tree nets with changed wires [lrange $moved 0 9]"]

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

# reports, with the rerouted nets still on estimates
summary "after the route"
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout cap slew} -digits 1}

save_stage $stage
