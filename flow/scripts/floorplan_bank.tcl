source $::env(FLOW_DIR)/scripts/load.tcl

read_kit_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set_flow_rc
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc masters_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# SRAMs
set data_srams [masters_of fakeram_256x128]
set desc_sram [masters_of fakeram_256x64]
set link_sram [masters_of fakeram7_256x32]
if {[llength $data_srams] != 4 || [llength $desc_sram] != 1 || [llength $link_sram] != 1} {
  error "expected four fakeram_256x128, one fakeram_256x64 and one fakeram7_256x32"
}
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_256x64] desc_width desc_height
lassign [master_size fakeram7_256x32] link_width link_height

# areas
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    incr flop_count
  }
}
# Scan swap comes after sizing, so each flop is counted at its SDFH area.
lassign [master_size SDFHx1_ASAP7_75t_$flop_vt] scan_width
lassign [master_size DFFHQNx1_ASAP7_75t_$flop_vt] flop_width row_height
set scan_area [expr {$flop_count * ($scan_width - $flop_width) * $row_height}]

# pin order along the north edge, west to east
proc bus_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$term getName] -> index]} {
      lappend bits [list $index [$term getName]]
    } elseif {[$term getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
# Write and read bits of one data slice sit side by side, and the slices of each SRAM
# pair sit together, so the data crosses the logic band straight down to its channel.
# Grouped by bus (all write data west of all read data), the band overflowed between
# the two channels' mouths.
proc interleave {first second} {
  set pins {}
  foreach a $first b $second {
    lappend pins {*}$a {*}$b
  }
  return $pins
}
set write_data [bus_bits wr_data]
set read_data [bus_bits rd_data]
set half [expr {[llength $write_data] / 2}]
set pin_lists [list \
  [concat {*}[lmap bus {rd_valid rd_index wr_valid wr_index lk_valid lk_index free_valid free_index} { bus_bits $bus }]] \
  [interleave [lrange $write_data 0 [expr {$half - 1}]] [lrange $read_data 0 [expr {$half - 1}]]] \
  [interleave [lrange $write_data $half end] [lrange $read_data $half end]] \
  [concat [interleave [bus_bits wr_desc] [bus_bits rd_desc]] [interleave [bus_bits lk_data] [bus_bits rd_link]]] \
  [concat {*}[lmap bus {offer_valid offer_index} { bus_bits $bus }]] \
  [concat {*}[lmap bus {ring_reset ring_in_valid ring_in_data ring_out_valid ring_out_data} { bus_bits $bus }]] \
  [concat {*}[lmap bus {scan_en scan_in scan_out} { bus_bits $bus }]]]
set clock_group {core_reset core_clk ring_clk}
set pin_total [llength $clock_group]
foreach pins $pin_lists {
  incr pin_total [llength $pins]
}
# The clock pins go in the middle of the edge, inside whichever group spans it.
set ordered {}
set count 0
foreach pins $pin_lists {
  set run {}
  foreach pin $pins {
    if {$count == $pin_total / 2 - 1} {
      lappend ordered $run gap $clock_group gap
      set run {}
    }
    lappend run $pin
    incr count
  }
  lappend ordered $run gap
}

# M5 positions that stay clear of the supply straps
set m5_pitch 0.048
set m5_offset 0.012
set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set strap_clearance 0.12
proc pin_track_free {x core_x} {
  global m5_strap_offset m5_strap_pitch strap_pair strap_clearance
  set phase [expr {fmod($x - $core_x - $m5_strap_offset + $strap_clearance, $m5_strap_pitch)}]
  return [expr {$phase > $strap_pair + 2 * $strap_clearance}]
}
proc lay_out_pins {ordered start core_x} {
  global pin_pitch pin_group_gap m5_pitch m5_offset
  set x [expr {$m5_offset + $m5_pitch * ceil(($start - $m5_offset) / $m5_pitch)}]
  set places {}
  foreach run $ordered {
    if {$run eq "gap"} {
      set x [expr {$x + $pin_group_gap}]
      continue
    }
    foreach pin $run {
      set x [expr {$m5_offset + $m5_pitch * ceil(($x - $m5_offset) / $m5_pitch - 1e-6)}]
      while {![pin_track_free $x $core_x]} {
        set x [expr {$x + $m5_pitch}]
      }
      lappend places $pin $x
      set x [expr {$x + $pin_pitch}]
    }
  }
  return [list $places $x]
}

# width: the SRAM row, or the pin edge if that is longer
set sram_row [expr {4 * $data_width + $desc_width + 2 * $data_channel + $stack_channel}]
lassign [lay_out_pins $ordered [expr {$core_margin + 1.0}] $core_margin] pin_places pin_end
set pin_edge [expr {$pin_end + 1.0 - $core_margin}]
set site_width 0.054
if {$pin_edge > $sram_row} {
  # Extra width becomes a logic column at the west end, never narrower than a tapped row.
  set west_column [expr {max($logic_column, $pin_edge - $sram_row)}]
} else {
  set west_column 0.0
}
set core_width [expr {$site_width * ceil(($sram_row + $west_column) / $site_width)}]

# height from the starting utilization
set core_height [expr {($macro_area + $cell_area + $scan_area) / ($core_utilization * $core_width)}]
set core_height [expr {$row_height * ceil(max($core_height, $data_height + 20.0) / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $core_margin + $pin_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" $cell_area $scan_area $flop_count $macro_area]
puts [format "floorplan: SRAM row %.2f um, pin edge %.2f um, west column %.2f um" $sram_row $pin_edge $west_column]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# SRAM row along the south edge, pins facing the channels
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set x [expr {$core_x + $west_column}]
set channels {}
foreach {first second} $data_srams {
  place_macro -macro_name [$first getName] -location [list $x $core_y] -orientation MY
  set channel_x [expr {$x + $data_width}]
  set x [expr {$channel_x + $data_channel}]
  lappend channels [list $channel_x [expr {$channel_x + $data_channel}] $data_height]
  place_macro -macro_name [$second getName] -location [list $x $core_y] -orientation R0
  set x [expr {$x + $data_width}]
}
set stack_x [expr {$x + $stack_channel}]
lappend channels [list $x $stack_x $desc_height]
place_macro -macro_name [[lindex $desc_sram 0] getName] -location [list $stack_x $core_y] -orientation R0
# The link SRAM sits flush with the east edge, so no short rows form beside it.
# It stands a gap above the descriptor SRAM, because stacked flush its lowest M4
# pin came within the spacing rule of the descriptor SRAM's top edge.
set link_x [expr {$stack_x + $desc_width - $link_width}]
set link_y [expr {$core_y + $desc_height + $stack_gap}]
place_macro -macro_name [[lindex $link_sram 0] getName] -location [list $link_x $link_y] -orientation R0
# Its channel stops at the data SRAMs' top. Taken up to the link SRAM's top, the blockage
# cut the rows beside it a second time and left their end caps off the rows.
lappend channels [list $x $link_x $data_height $desc_height]

# keep-outs
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach inst [concat $data_srams $desc_sram $link_sram] {
  set box [$inst getBBox]
  set halo [um $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
# The pin channels get hard blockages, because global placement ignores soft ones and
# filled the channels whose tracks the SRAM pins need.
set channel_boxes {}
foreach channel $channels {
  lassign $channel x_low x_high top bottom
  if {$bottom eq ""} {
    set bottom 0.0
  }
  set blockage [odb::dbBlockage_create $block [um $x_low] [um [expr {$core_y + $bottom}]] \
    [um $x_high] [um [expr {$core_y + $top + $macro_halo}]]]
  lappend channel_boxes [$blockage getBBox]
}
# The west column beside the SRAMs is blocked too. Cells placed there could reach the
# channels only across the SRAMs, which leave no horizontal track below M5, and the
# global router overflowed over the SRAM bodies (8,561 horizontal overflows).
if {$west_column > 0} {
  set blockage [odb::dbBlockage_create $block [um $core_x] [um $core_y] \
    [um [expr {$core_x + $west_column}]] [um [expr {$core_y + $data_height + $macro_halo}]]]
  lappend channel_boxes [$blockage getBBox]
}

# pins
foreach {pin x} $pin_places {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.216} -force_to_die_boundary
}

# rows
# Rows cut short beside the SRAMs are dropped, and so are the rows inside the pin channels.
# Their end caps would sit in the hard blockages, where the placer counts them off-row.
set halo_args [list -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14]
cut_rows -endcap_master TAPCELL_ASAP7_75t_$flop_vt {*}$halo_args
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channel_boxes {
    if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
        [$box yMin] < [$channel yMax] && [$box yMax] > [$channel yMin]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# taps
# tapcell cuts the rows again, by default with a 2 um halo and no minimum width. That left
# untapped 11.3 um rows above the east SRAMs, so it gets the same settings as cut_rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flop_vt -endcap_master TAPCELL_ASAP7_75t_$flop_vt \
  {*}$halo_args

report_design_area
save_stage 2_1_floorplan
