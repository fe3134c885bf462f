source $::env(FLOW_DIR)/scripts/load.tcl

read_kit_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set_flow_rc
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# bank abstract
set bank_master [[ord::get_db] findMaster pbm_bank]
if {$bank_master eq "NULL"} {
  error "no pbm_bank abstract"
}
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Banks in three columns. Row 0 is upright below the spine, rows 1 and 2 are
# mirrored so that their pin edges face south, to the spine and the channel.
set column_pitch [expr {$bank_width + $bank_channel}]
set row_y [list $edge_strip \
  [expr {$edge_strip + $bank_height + $spine_height}] \
  [expr {$edge_strip + 2 * $bank_height + $spine_height + $bank_channel}]]
set die_width [expr {2 * $edge_strip + 3 * $bank_width + 2 * $bank_channel}]
set die_height [expr {[lindex $row_y 2] + $bank_height + $edge_strip}]

# The notch for the crypto engine takes the north-east corner above row 1, east of bank 7.
set notch_x [expr {$edge_strip + 2 * $bank_width + 2 * $bank_channel}]
set notch_y [expr {[lindex $row_y 1] + $bank_height + $bank_channel}]
set spine_y [expr {$edge_strip + $bank_height}]
puts [format "floorplan: bank %.3f x %.3f um, die %.3f x %.3f um, notch %.3f x %.3f um" \
  $bank_width $bank_height $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set margin $core_margin
set core [list $margin $margin [expr {$die_width - $margin}] $margin [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
  $margin [expr {$die_height - $margin}]]
initialize_floorplan -site $kit_site -die_area $outline -core_area $core
source $kit_dir/openRoad/make_tracks.tcl

# banks
set positions {
  u_bank0 {0 0 R0} u_bank1 {1 0 R0} u_bank2 {2 0 R0}
  u_bank3 {0 1 MX} u_bank4 {1 1 MX} u_bank5 {2 1 MX}
  u_bank6 {0 2 MX} u_bank7 {1 2 MX}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbm_bank"} {
    if {![dict exists $positions [$inst getName]]} {
      error "[$inst getName] has no position"
    }
  }
}
dict for {name place} $positions {
  lassign $place column row orient
  set x [expr {$edge_strip + $column * $column_pitch}]
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] -orientation $orient
}

# halos round the banks keep the top's cells in the spine, channels and strip
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - [um 0.54]}] [expr {[$box yMin] - [um 0.54]}] \
      [expr {[$box xMax] + [um 0.54]}] [expr {[$box yMax] + [um 0.54]}]
  }
}

# clock taps: one at each bank's clock pin, on the side the pin faces
proc pin_centre {inst name} {
  set box [[$inst findITerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set taps {}
dict for {name place} $positions {
  set inst [$block findInst $name]
  lassign [pin_centre $inst core_clk] x y
  set outward [expr {[lindex $place 2] eq "R0" ? 1 : -1}]
  set tap_y [expr {$y + $outward * [um [expr {$tap_keepout / 2 + 1.0}]]}]
  lappend taps $name $x $tap_y
  set half [um [expr {$tap_keepout / 2}]]
  odb::dbBlockage_create $block [expr {$x - $half}] [expr {$tap_y - $half}] [expr {$x + $half}] [expr {$tap_y + $half}]
}

# H-tree route on M6 and M7, held free of signal wires until the tree is built:
# a trunk on M7 from the root under bank 1 to the spine's centre, an M6 branch
# along the spine, an M7 riser over bank 4 to the row 2 channel and an M6 branch along it.
set half [um [expr {$htree_width / 2}]]
set centre_x [dict get $taps u_bank1]
set centre_x [lindex [lrange $taps [expr {[lsearch $taps u_bank1] + 1}] end] 0]
set spine_centre [um [expr {$spine_y + $spine_height / 2}]]
set channel_centre [um [expr {[lindex $row_y 1] + $bank_height + $bank_channel / 2}]]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set tap_xs [lmap {name x y} $taps { set x }]
odb::dbObstruction_create $block $m7 [expr {$centre_x - $half}] 0 [expr {$centre_x + $half}] [expr {$channel_centre + $half}]
odb::dbObstruction_create $block $m6 [expr {[lindex $tap_xs 0] - $half}] [expr {$spine_centre - $half}] \
  [expr {[lindex $tap_xs 2] + $half}] [expr {$spine_centre + $half}]
odb::dbObstruction_create $block $m6 [expr {[lindex $tap_xs 6] - $half}] [expr {$channel_centre - $half}] \
  [expr {[lindex $tap_xs 7] + $half}] [expr {$channel_centre + $half}]
foreach {name x y} $taps {
  set branch [expr {$y < $channel_centre - [um $bank_channel] ? $spine_centre : $channel_centre}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [expr {min($y, $branch) - $half}] \
    [expr {$x + $half}] [expr {max($y, $branch) + $half}]
}
set tap_report [open $out_dir/reports/2_1_taps.rpt w]
puts $tap_report "bank x_um y_um"
foreach {name x y} $taps {
  puts $tap_report [format "%s %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $tap_report

# pins: ingress and flow control west, egress and credits east below the notch,
# ring, scan, clocks and resets south with the clock root under bank 1
set spine_low [expr {$spine_y - 30.0}]
set spine_high [expr {$spine_y + $spine_height + 30.0}]
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [get_ports {in_* xoff*}]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports {eg_* credit_*}]
set root_x [expr {$centre_x / double($dbu)}]
set_io_pin_constraint -region bottom:[expr {$root_x - 4}]-[expr {$root_x + 4}] -pin_names [get_ports {core_clk ring_clk core_rst_n ring_rst_n}]
set_io_pin_constraint -region bottom:[expr {$root_x + 10}]-[expr {$root_x + 60}] -pin_names [get_ports {ring_* scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# taps and endcaps of the top's own rows
cut_rows -endcap_master TAPCELL_ASAP7_75t_$flop_vt -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 14
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flop_vt -endcap_master TAPCELL_ASAP7_75t_$flop_vt

report_design_area
save_stage 2_1_floorplan
