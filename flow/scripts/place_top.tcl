source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report $out_dir/reports/3_place.rpt
file mkdir [file dirname $report]

# The top routes signals on M2 to M7, where the bank stops at M5.
set_routing_layers -signal $route_layers -clock $route_layers
set_global_routing_layer_adjustment $route_layers 0.25

# Synthesis buffers go before placement, and repair_design builds the trees again
# from placed loads. Among them were the buffers behind the constant bank inputs,
# one tie cell each driving a 1,000 um net across all eight banks.
remove_buffers

# Bit i of the write bus has its pin at the same offset along every bank's pin
# edge. Its decision and launch registers therefore stand under the middle
# column's pin of bit i, in two bands of twelve rows on either side of the
# spine's centre line, about half full and clear of both pin edges. Pulled to
# the hub's edge instead, they packed at the pins of bank 4 and overflowed there.
# They are put there before global placement and held during it, so that the
# placer spreads the rest of the hub, the sub-list store among it, around the
# bands instead of under them.
set band_cells {}
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set centre [expr {([$hub_box yMin] + [$hub_box yMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set middle [$block findInst u_bank1]
set placed 0
set inverters 0
foreach inst [$block getInsts] {
  if {![regexp {^u_ingress/(stage|wr)_(data|desc)\\\[([0-9]+)\\\]} [$inst getName] -> stage bus bit]} {
    continue
  }
  set pin [$middle findITerm wr_${bus}\[$bit\]]
  set x [[$pin getBBox] xMin]
  set row [expr {$bit % 12}]
  if {$stage eq "wr"} {
    set y [expr {round($centre + (2 + $row) * $row_height)}]
  } else {
    set y [expr {round($centre - (3 + $row) * $row_height)}]
  }
  $inst setLocation $x $y
  lappend band_cells $inst
  incr placed

  # The flops have only QN, so the write bus leaves the launch register through
  # an inverter, which must stand beside it. Left where the global placer
  # put it, it stretched 552 nets back towards the row 2 channel.
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach load [$output getITerms] {
    set cell [$load getInst]
    if {$cell ne $inst && [string match u_ingress/* [$cell getName]] && [regexp {^(INV|CKINV|BUF)} [[$cell getMaster] getName]]} {
      $cell setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      lappend band_cells $cell
      incr inverters
    }
  }
}
set gate_x [[[$middle findITerm {wr_data[256]}] getBBox] xMin]
foreach gate {u_ingress/u_stage_gate/u_cell u_ingress/u_launch_gate/u_cell} {
  [$block findInst $gate] setLocation $gate_x [expr {round($centre)}]
  lappend band_cells [$block findInst $gate]
}
foreach inst $band_cells {
  $inst setPlacementStatus FIRM
}
puts "place: $placed ingress decision and launch registers under the middle column's pins, $inverters output inverters beside them"

# global placement
pad_store_cells
global_placement -timing_driven -routability_driven -skip_io -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
foreach inst $band_cells {
  $inst setPlacementStatus PLACED
}

proc region_members_outside {block} {
  set counts {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst [$region getRegionInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
    lappend counts [$region getName] $outside [llength [$region getRegionInsts]]
  }
  return $counts
}

# ingress registers
# Neither the global placer nor the legalizer holds cells to a plain region, so
# the ingress registers are put in place here, before repair buffers their nets.
# The input register goes to the nearest point of its strip at the west edge.
set input [$block findRegion ingress_input]
set box [lindex [$input getBoundaries] 0]
foreach inst [$input getRegionInsts] {
  set cell [$inst getBBox]
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, $x - [$cell xMin] + [$box xMin]), $x - [$cell xMax] + [$box xMax])}]
  set y [expr {min(max($y, $y - [$cell yMin] + [$box yMin]), $y - [$cell yMax] + [$box yMax])}]
  $inst setLocation $x $y
}

# merge registers
# The global placer put the merge registers and their OR gates in one band
# along the spine's north edge, so the merged bus to the east edge and the
# column returns into the hub shared its 12 um of horizontal tracks, and the
# global route overflowed at the hub's north-east corner. The register of bit
# i now stands under the middle column's read pin of bit i, at one of up to twenty
# heights spread over the spine and clear of the launch bands, and the OR gates of
# the hub merge and of the middle column stand beside it. The outer columns'
# OR gates keep their x and move to the same height, which costs them no wire,
# since both banks of a column are equally far from any height in the spine.
set spine_low [expr {[$hub_box yMin] + round(8.0 * $dbu)}]
set spine_high [expr {[$hub_box yMax] - round(8.0 * $dbu)}]
set heights {}
for {set level 0} {$level < 20} {incr level} {
  set y [expr {$spine_low + $level * ($spine_high - $spine_low) / 19}]
  set y [expr {$y - $y % $row_height}]
  if {abs($y - $centre) > round(6.0 * $dbu)} {
    lappend heights $y
  }
}
set merged 0
set side_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^u_egress/merge_(data|desc)\\\[([0-9]+)\\\]} [$inst getName] -> bus bit]} {
    continue
  }
  set pin [$middle findITerm rd_${bus}\[$bit\]]
  if {$pin eq "NULL"} {
    continue
  }
  set x [[$pin getBBox] xMin]
  set y [lindex $heights [expr {$bit % [llength $heights]}]]
  $inst setLocation $x $y
  incr merged

  # the OR gates that feed it, up to three levels back
  set next_x $x
  set front [list [$inst findITerm D]]
  for {set level 0} {$level < 3} {incr level} {
    set drivers {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[regexp {^u_column[02]_merge/} [$cell getName]]} {
        lassign [$cell getLocation] column_x
        $cell setLocation $column_x $y
        incr side_gates
        continue
      }
      if {![string match u_egress/u_hub_merge/* [$cell getName]] && ![string match u_column1_merge/* [$cell getName]]} {
        continue
      }
      set next_x [expr {$next_x - [[$cell getMaster] getWidth]}]
      $cell setLocation $next_x $y
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend drivers $input
        }
      }
    }
    set front $drivers
  }
}
puts "place: $merged merge registers under the middle column's read pins, at [llength $heights] heights, $side_gates outer column gates level with them"

# egress output registers
# The global placer does not see the pins, so it had put all the egress output
# registers in a 10 um band along the hub's north edge, and their nets to the
# east edge overflowed the global route at the hub's north-east corner. Each
# now stands at the east edge, level with its own pin, with its reset gate
# beside it, so the bus runs east over the spine's height from the spread
# merge registers. Their clock gate stands among them.
set east_x [[$block getCoreArea] xMax]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_used [dict create]
set outputs 0
set input_gates 0
set output_ys {}
foreach inst [$block getInsts] {
  if {![regexp {^u_egress/output_(data|user|dest|last)(\\\[([0-9]+)\\\])?\$} [$inst getName] -> bus - bit]} {
    continue
  }
  set port eg_t$bus
  if {$bit ne ""} {
    set port "eg_t$bus\[$bit\]"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "place: no port $port for [$inst getName]"
  }
  set box [$bterm getBBox]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - $row_origin) / $row_height}]
  set used [expr {[dict exists $row_used $row] ? [dict get $row_used $row] : 0}]
  set width [[$inst getMaster] getWidth]
  set y [expr {$row_origin + $row * $row_height}]
  $inst setLocation [expr {$east_x - $used - $width}] $y
  set used [expr {$used + $width}]
  incr outputs
  lappend output_ys $y

  # the register's own input gate stands beside it
  set net [[$inst findITerm D] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && [string match u_egress/_* [[$driver getInst] getName]]} {
    set gate [$driver getInst]
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$east_x - $used - $width}] $y
    set used [expr {$used + $width}]
    incr input_gates
  }
  dict set row_used $row $used
}
set output_ys [lsort -integer $output_ys]
set gate_y [lindex $output_ys [expr {[llength $output_ys] / 2}]]
[$block findInst u_egress/u_output_gate/u_cell] setLocation [expr {$east_x - round(12.0 * $dbu)}] $gate_y
puts "place: $outputs egress output registers at the east edge, level with their pins, $input_gates input gates beside them"
detailed_placement -max_displacement {60 60}

# one tie cell beside each constant input
foreach tie [list TIELOx1_ASAP7_75t_$flop_vt/L TIEHIx1_ASAP7_75t_$flop_vt/H] {
  repair_tie_fanout -separation 1.0 $tie
}

# scan chains
# Chain k runs from scan_in[k] through a quarter of the top's scan flops to a
# lockup latch and on into u_bank(2k). The RTL joins scan_in[k] to that bank
# directly, so the bank's pin is moved to the latch. Flops are split into
# quarters by x, and each quarter goes to the chain whose bank lies that way.
proc net_of_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
if {[llength $flops] < 4} {
  error "no scan flops to stitch"
}
set chains {}
foreach k {0 1 2 3} {
  set bank_pin [[$block findInst u_bank[expr {2 * $k}]] findITerm scan_in]
  set box [$bank_pin getBBox]
  lappend chains [list $k [expr {[$box xMin] / double($dbu)}] $bank_pin]
}
set chains [lsort -real -index 1 $chains]
set flops [lsort -real -index 1 $flops]
set quarter [expr {([llength $flops] + 3) / 4}]
set band_height 5.4

# serpentine in 5.4 um bands from the south edge up, over {item x y} lists
proc serpentine {items} {
  global band_height
  set bands {}
  foreach item $items {
    dict lappend bands [expr {int([lindex $item 2] / $band_height)}] $item
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    set eastward [expr {!$eastward}]
    foreach item $band {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [$net getName]
  }
  return ""
}

foreach chain $chains index {0 1 2 3} {
  lassign $chain k bank_x bank_pin
  set group [lrange $flops [expr {$index * $quarter}] [expr {($index + 1) * $quarter - 1}]]

  # Flops behind one clock gate stay together, so that the shift hold check sees
  # the skew between two branches only where the chain changes group. Free flops
  # come first, then the gated groups in the order of their centres.
  set members [dict create]
  foreach flop $group {
    dict lappend members [clock_group [lindex $flop 0]] $flop
  }
  set free {}
  if {[dict exists $members ""]} {
    set free [dict get $members ""]
  }
  set centres {}
  dict for {name list} $members {
    if {$name ne ""} {
      set x 0.0
      set y 0.0
      foreach flop $list {
        set x [expr {$x + [lindex $flop 1]}]
        set y [expr {$y + [lindex $flop 2]}]
      }
      lappend centres [list $name [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
    }
  }
  set order [serpentine $free]
  foreach name [serpentine $centres] {
    foreach inst [serpentine [dict get $members $name]] {
      lappend order $inst
    }
  }

  set scan_in [net_of_port scan_in\[$k\]]
  $bank_pin disconnect
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The latch is transparent while the clock is low, so the bank's first flop,
  # on another tap, samples a value that changed half a cycle earlier.
  set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flop_vt] scan_lockup_$k]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [net_of_port core_clk]
  set bank_net [odb::dbNet_create $block scan_bank_in_$k]
  [$lockup findITerm Q] connect $bank_net
  $bank_pin connect $bank_net
  set box [$bank_pin getBBox]
  set offset [expr {round(2.16 * $dbu)}]
  if {[[$bank_pin getInst] getOrient] eq "R0"} {
    $lockup setLocation [$box xMin] [expr {[$box yMax] + $offset}]
  } else {
    $lockup setLocation [$box xMin] [expr {[$box yMin] - $offset}]
  }
  $lockup setPlacementStatus PLACED
  puts "scan: chain $k of [llength $order] top flops, then u_bank[expr {2 * $k}] and u_bank[expr {2 * $k + 1}]"
}
global_connect

# repair and legalize
# scan_en reaches about 10,000 flops. A fanout limit makes repair_design build
# it as a tree, where a slew repair alone chains buffers in series.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
buffer_ports
# Bank inputs have no slew limit of their own, so a bus that reached all eight banks
# kept one driver and a 2.1 ns slew at the far pins. A wire limit repeats it instead.
repair_design -max_wire_length 150
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

save_stage 3_place
write_def $out_dir/3_place.def

# reports
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_design_area}
foreach {name outside members} [region_members_outside $block] {
  tee -append -file $report [list puts "region $name: $outside of $members cells outside"]
}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 -digits 1}
