# H-tree of core_clk on M6 and M7, sourced by cts_top.tcl

# cells and wires
set wire_width 0.096
set htree_master BUFx12f_ASAP7_75t_L
set htree_root_master BUFx24_ASAP7_75t_L
set htree_pad_master BUFx4f_ASAP7_75t_L
set htree_stack {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67}
set htree_via_layers {V1 V2 V3 V4 V5 V6}
set htree_cap_scale 0.744

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# wire RC of the kit, per um (kohm, fF) and per via cut (kohm)
set htree_rc {}
set rc_file [open $kit_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set htree_rc $layer [list $r $c]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> via r]} {
    dict set htree_rc $via [list $r 0]
  }
}
close $rc_file
foreach name {M6 M7 V1 V2 V3 V4 V5 V6} {
  if {![dict exists $htree_rc $name]} {
    error "htree: no RC for $name in the kit's setRC.tcl"
  }
}

# supply shapes on M2 to M7, binned by x, as obstacles
set obstacle_bin 2000
set obstacles {}
proc add_obstacle {layer box} {
  global obstacles obstacle_bin
  lassign $box x1 y1 x2 y2
  for {set bin [expr {$x1 / $obstacle_bin}]} {$bin <= $x2 / $obstacle_bin} {incr bin} {
    dict lappend obstacles "$layer $bin" $box
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in {M2 M3 M4 M5 M6 M7}} {
          add_obstacle $layer $box
        }
      }
    }
  }
}

proc blocked {layer box} {
  global obstacles obstacle_bin
  lassign $box x1 y1 x2 y2
  for {set bin [expr {$x1 / $obstacle_bin}]} {$bin <= $x2 / $obstacle_bin} {incr bin} {
    if {[dict exists $obstacles "$layer $bin"]} {
      foreach other [dict get $obstacles "$layer $bin"] {
        if {[overlaps $box $other]} {
          return 1
        }
      }
    }
  }
  return 0
}

# reserved route and tap points from the floorplan
# The route is the M6 and M7 obstructions of the H-tree's width, and a tap
# point is the small placement blockage nearest to a bank's clock pin.
set corridor_width [um $htree_width]
set corridors {M6 {} M7 {}}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M6 M7}} {
    continue
  }
  set narrow [expr {$layer eq "M6" ? [$box getDY] : [$box getDX]}]
  if {abs($narrow - $corridor_width) <= 2} {
    dict lappend corridors $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $obstruction]
  }
}
if {[llength [dict get $corridors M6]] < 2 || [llength [dict get $corridors M7]] < 2} {
  error "htree: the floorplan's M6 and M7 reservation is missing"
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbm_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] == 0} {
  error "htree: no bank instances"
}

set taps {}
foreach bank $banks {
  set pin [$bank findITerm core_clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e12
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area getDX] > [um 10] || [$area getDY] > [um 10]} {
      continue
    }
    set cx [expr {([$area xMin] + [$area xMax]) / 2}]
    set cy [expr {([$area yMin] + [$area yMax]) / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $cy [$area xMin] [$area yMin] [$area xMax] [$area yMax] $blockage]
    }
  }
  if {$best eq {} || $best_distance > [um 6]} {
    error "htree: no tap point beside [$bank getName]/core_clk"
  }
  dict set taps [$bank getName] $best
}

# The trunk is the longest M7 corridor, the spine branch the M6 corridor that
# it meets first, and the rest are upper branches.
set trunk {}
foreach item [dict get $corridors M7] {
  if {$trunk eq {} || [lindex $item 3] - [lindex $item 1] > [lindex $trunk 3] - [lindex $trunk 1]} {
    set trunk $item
  }
}
set trunk_x [expr {([lindex $trunk 0] + [lindex $trunk 2]) / 2}]
set branches [lsort -integer -index 1 [dict get $corridors M6]]
set spine [lindex $branches 0]
set spine_y [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]

# Taps are grouped by riser: the M6 branch nearest along the tap's column, and the column itself.
set groups {}
dict for {name tap} $taps {
  lassign $tap x y
  set branch {}
  foreach item $branches {
    if {$x < [lindex $item 0] - [um 1] || $x > [lindex $item 2] + [um 1]} {
      continue
    }
    set distance [expr {abs(([lindex $item 1] + [lindex $item 3]) / 2 - $y)}]
    if {$branch eq {} || $distance < $branch_distance} {
      set branch $item
      set branch_distance $distance
    }
  }
  if {$branch eq {}} {
    error "htree: no branch reaches the tap of $name"
  }
  set branch_index [lsearch -exact $branches $branch]
  dict lappend groups "$branch_index $x" $name
}
puts "htree: [dict size $taps] taps in [dict size $groups] groups, trunk at x [format %.3f [to_um $trunk_x]], spine at y [format %.3f [to_um $spine_y]]"

# tracks
# Every line of the tree gets its own track of the layer's grid, with a free
# track on each side, so neighbouring lines keep double spacing. The supply
# stacks leave only part of the 2 um reservation free, so a line may also lie
# up to 3 um outside it, nearest the middle first.
set used_tracks {M6 {} M7 {}}
proc free_track {layer centre low high from to owner} {
  global used_tracks block tech wire_width htree_lines
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set coords [expr {$layer eq "M6" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[um $wire_width] / 2}]
  set pitch [expr {2 * [um $wire_width]}]
  set candidates {}
  set reach [um 3]
  foreach coord $coords {
    if {$coord - $half >= $low - $reach && $coord + $half <= $high + $reach} {
      lappend candidates [list $coord [expr {abs($coord - $centre)}]]
    }
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    set coord [lindex $candidate 0]
    set clash 0
    foreach used [dict get $used_tracks $layer] {
      lassign $used other other_from other_to
      if {abs($other - $coord) < $pitch && $other_from <= $to && $from <= $other_to} {
        set clash 1
        break
      }
    }
    if {$clash} {
      continue
    }
    if {$layer eq "M6"} {
      set box [list [expr {$from - $half}] [expr {$coord - $pitch}] [expr {$to + $half}] [expr {$coord + $pitch}]]
    } else {
      set box [list [expr {$coord - $pitch}] [expr {$from - $half}] [expr {$coord + $pitch}] [expr {$to + $half}]]
    }
    if {[blocked $layer $box]} {
      continue
    }
    dict lappend used_tracks $layer [list $coord $from $to $owner]
    if {$layer eq "M7"} {
      lappend htree_lines [list $coord $from $to $owner]
    }
    return $coord
  }
  error "htree: no free $layer track between [to_um $low] and [to_um $high] um for [to_um $from] to [to_um $to] um"
}

# placement of the tree's buffers
# Each stage is a block of cells in one row, drop pins clear of the supply
# shapes and of the tree's own vertical lines. The cells are fixed, so the
# legalizer and repair leave them where the wires meet them.
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set placement_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend placement_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [lindex [$row getOrigin] 0]]
}

# drop point on a buffer pin: the lower part of A's bar, the upper part of Y's outer bar
proc drop_point {master pin x y orient} {
  set mterm [$master findMTerm $pin]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$mterm getBBox]
  if {$pin eq "A"} {
    set dx [expr {[$box xMin] + [um 0.009]}]
    set dy [um 0.070]
  } else {
    set dx [expr {[$box xMax] - [um 0.009]}]
    set dy [um 0.200]
  }
  if {$orient in {MY R180}} {
    set dx [expr {$width - $dx}]
  }
  if {$orient in {MX R180}} {
    set dy [expr {$height - $dy}]
  }
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

set htree_lines {}
proc line_clear {x y from to net {own_net 0}} {
  global htree_lines
  foreach line $htree_lines {
    lassign $line lx ly1 ly2 lnet
    if {abs($lx - $x) < [um 0.2] && $ly1 <= max($y, $to) && min($y, $from) <= $ly2} {
      if {$lnet ne $net || ($own_net && $lx != $x)} {
        return 0
      }
    }
  }
  return 1
}

# A block is a list of {master needs}, where needs maps A and Y to a link:
# {h line_x net} (M6 from the drop to a vertical line), {v bus_y net} (M7 to a
# bus), {local} (to the neighbour in the block) or {none} (routed later).
proc place_block {name cells target_x target_y allowed_blockage} {
  global rows occupied placement_blockages db
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 0]] getWidth]
  }
  set candidates {}
  foreach row $rows {
    lassign $row row_y row_x1 row_x2 orient spacing origin
    if {abs($row_y - $target_y) > [um 12]} {
      continue
    }
    lappend candidates [list $row [expr {abs($row_y - $target_y)}]]
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign [lindex $candidate 0] row_y row_x1 row_x2 orient spacing origin
    set height [[$db findMaster [lindex $cells 0 0]] getHeight]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$origin + (round(($target_x - $origin) / double($spacing)) + $sign * $step) * $spacing}]
        if {$x < $row_x1 || $x + $width > $row_x2} {
          continue
        }
        set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
        if {[block_fits $box $cells $orient $allowed_blockage]} {
          return [list $x $row_y $orient]
        }
      }
    }
  }
  error "htree: no place for $name near [to_um $target_x] [to_um $target_y] um"
}

proc block_fits {box cells orient allowed_blockage} {
  global occupied placement_blockages db tech
  lassign $box x1 y1 x2 y2
  if {[dict exists $occupied $y1]} {
    foreach span [dict get $occupied $y1] {
      if {[lindex $span 0] < $x2 && $x1 < [lindex $span 1]} {
        return 0
      }
    }
  }
  foreach blockage $placement_blockages {
    if {[overlaps $box $blockage]} {
      if {$allowed_blockage eq {} || ![overlaps $box $allowed_blockage] || [lindex $box 0] < [lindex $allowed_blockage 0] || [lindex $box 2] > [lindex $allowed_blockage 2] || [lindex $box 1] < [lindex $allowed_blockage 1] || [lindex $box 3] > [lindex $allowed_blockage 3]} {
        return 0
      }
    }
  }
  set x $x1
  set half [um 0.032]
  set margin [um 0.04]
  # The block's own pads and M6 links of different nets keep the wide-wire
  # spacing from each other: a buffer's A and Y drops are only 0.13 um apart
  # in y, so two links that run the same way would face each other.
  set wide [expr {[[$tech findLayer M6] getSpacing [um $::wire_width]] - 1}]
  set wire_half [expr {[um $::wire_width] / 2}]
  set own {}
  foreach cell $cells {
    lassign $cell master_name needs
    set master [$db findMaster $master_name]
    foreach pin {A Y} {
      set need [dict get $needs $pin]
      if {[lindex $need 0] eq "none"} {
        continue
      }
      lassign [drop_point $master $pin $x $y1 $orient] px py
      set net [lindex $need end]
      set pad [list [expr {$px - [um 0.027]}] [expr {$py - [um 0.027]}] [expr {$px + [um 0.027]}] [expr {$py + [um 0.027]}]]
      foreach layer {M2 M3 M4 M5 M6} {
        if {[blocked $layer [grow $pad [[$tech findLayer $layer] getSpacing]]]} {
          return 0
        }
      }
      # The M5 rectangle of a link inside the block stands off the supply
      # straps by a wide wire's spacing.
      if {[blocked M5 [grow $pad [[$tech findLayer M5] getSpacing [um 1]]]]} {
        return 0
      }
      if {![track_clear $pad $net]} {
        return 0
      }
      # Every drop has a VIA67 or an M7 stub, so a block must not put a pin
      # under another net's riser, which the placer's register bands can push
      # it towards.
      if {![line_clear $px $y1 $y1 $y2 $net]} {
        return 0
      }
      set shapes [list [list [expr {$px - [um 0.052]}] [expr {$py - $wire_half}] [expr {$px + [um 0.052]}] [expr {$py + $wire_half}]]]
      if {[lindex $need 0] eq "h"} {
        set line_x [lindex $need 1]
        lappend shapes [list [expr {min($px, $line_x) - $wire_half}] [expr {$py - $wire_half}] [expr {max($px, $line_x) + $wire_half}] [expr {$py + $wire_half}]]
      }
      foreach shape $shapes {
        foreach item $own {
          lassign $item other other_shape
          if {$other ne $net && [overlaps [grow $shape $wide] $other_shape]} {
            return 0
          }
        }
      }
      foreach shape $shapes {
        lappend own [list $net $shape]
      }
      switch [lindex $need 0] {
        h {
          set line_x [lindex $need 1]
          set link [list [expr {min($px, $line_x) - $half - $margin}] [expr {$py - $half - $margin}] [expr {max($px, $line_x) + $half + $margin}] [expr {$py + $half + $margin}]]
          if {[blocked M6 $link] || ![track_clear $link $net]} {
            return 0
          }
        }
        v {
          set bus_y [lindex $need 1]
          if {[blocked M7 [list [expr {$px - $half - $margin}] [expr {min($py, $bus_y) - $half - $margin}] [expr {$px + $half + $margin}] [expr {max($py, $bus_y) + $half + $margin}]]]} {
            return 0
          }
          # Stubs of one net to one bus, such as the first level's inputs
          # from the trunk, must not run side by side either.
          if {![line_clear $px [expr {min($py, $bus_y)}] [expr {min($py, $bus_y)}] [expr {max($py, $bus_y)}] [lindex $need 2] 1]} {
            return 0
          }
        }
      }
    }
    incr x [$master getWidth]
  }
  return 1
}

proc commit_block {name cells location} {
  global block db occupied htree_insts htree_lines
  lassign $location x y orient
  set insts {}
  set index 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 0]]
    set inst_name [expr {[llength $cells] > 1 && $index < [llength $cells] - 1 ? "${name}_pad$index" : $name}]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend insts $inst
    lappend htree_insts $inst
    dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
    foreach pin {A Y} {
      set need [dict get [lindex $cell 1] $pin]
      if {[lindex $need 0] eq "v"} {
        lassign [drop $inst $pin] px py
        set bus_y [lindex $need 1]
        lappend htree_lines [list $px [expr {min($py, $bus_y)}] [expr {max($py, $bus_y)}] [lindex $need 2]]
      }
    }
    incr x [$master getWidth]
    incr index
  }
  return $insts
}

proc drop {inst pin} {
  lassign [$inst getLocation] x y
  return [drop_point [$inst getMaster] $pin $x $y [$inst getOrient]]
}

# drawing
# The tree's nets are special, so neither router moves them, and their vias
# are drawn down to the M1 pins. Every shape also goes into the net's RC graph,
# whose nodes are points in DBU and whose edges are wire pieces or via stacks.
set htree_shapes {}
set htree_graph {}
set htree_lines {}

proc net_swire {net} {
  set swires [$net getSWires]
  if {[llength $swires]} {
    return [lindex $swires 0]
  }
  $net setSpecial
  return [odb::dbSWire_create $net FIXED]
}

proc draw_wire {net layer x1 y1 x2 y2 {width {}}} {
  global tech wire_width htree_shapes htree_graph htree_rc
  if {$x1 == $x2 && $y1 == $y2} {
    return
  }
  if {$width eq {}} {
    set width [um $wire_width]
  }
  set half [expr {$width / 2}]
  set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
  odb::dbSBox_create [net_swire $net] [$tech findLayer $layer] {*}$box NONE
  lappend htree_shapes [list [$net getName] $layer $box]
  # The kit's extraction rules know only the minimum width, so a wide wire is
  # extracted with the minimum width's resistance, and the tree is balanced on
  # that. Its capacitance is not the kit's per-um figure, which counts
  # neighbours at minimum spacing: the tree keeps double spacing to every
  # wire, and on top_r12_route the extractor gave its long nets 0.70 to 0.77
  # of the kit's figure (0.744 over all drawn nets), within 3% of its R.
  lassign [dict get $htree_rc $layer] r c
  set length [to_um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
  dict lappend htree_graph [$net getName] [list "$x1 $y1" "$x2 $y2" [expr {1000 * $r * $length}] [expr {$::htree_cap_scale * $c * $length}]]
}

proc draw_via {net via x y} {
  global tech htree_shapes
  set tech_via [$tech findVia $via]
  set sbox [odb::dbSBox_create [net_swire $net] $tech_via $x $y NONE]
  set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  foreach layer [list [[$tech_via getBottomLayer] getName] [[$tech_via getTopLayer] getName]] {
    lappend htree_shapes [list [$net getName] $layer $box]
  }
}

# minimum-area pad on one layer of a via stack
# A stack's inner layers hold only the two via pads, which stay under the
# technology's minimum area (M2 0.000504 against 0.000666 um2, M4 and M5 about
# half of 0.002), and VIA12's M2 pad passes its cut by 5 nm at each end, where
# the rule wants more on at least one side. Each inner layer gets a wire of
# the layer's width in its own direction, long enough for the area, on the
# side that keeps clear of the supplies and of the tree's other nets. On M6 it
# takes the tree's width, so that every M6 shape of the tree has one width.
# The pads are left out of the tree's RC graph (under 0.01 fF each).
proc draw_patch {net layer x y {width {}}} {
  global tech htree_shapes
  set tech_layer [$tech findLayer $layer]
  if {$width eq {}} {
    set width [$tech_layer getWidth]
  }
  set half [expr {$width / 2}]
  set length [expr {max(int(ceil([$tech_layer getArea] * 1e6 / $width)) + 2, $width + 8)}]
  set reach [expr {$length - $width}]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set chosen {}
  foreach sign {1 -1} {
    if {$horizontal} {
      set end [expr {$x + $sign * $reach}]
      set box [list [expr {min($x, $end) - $half}] [expr {$y - $half}] [expr {max($x, $end) + $half}] [expr {$y + $half}]]
    } else {
      set end [expr {$y + $sign * $reach}]
      set box [list [expr {$x - $half}] [expr {min($y, $end) - $half}] [expr {$x + $half}] [expr {max($y, $end) + $half}]]
    }
    if {$chosen eq {}} {
      set chosen $box
    }
    # Supply straps are wide, so they are kept at the spacing of a wide wire.
    if {[blocked $layer [grow $box [expr {[$tech_layer getSpacing [um 1]] - 1}]]]} {
      continue
    }
    set spacing [expr {[$tech_layer getSpacing $width] - 1}]
    set clear 1
    foreach shape $htree_shapes {
      lassign $shape other other_layer other_box
      # A shape of the same net that the pad does not touch must keep the
      # spacing too, or the two form a notch.
      if {$other_layer eq $layer && [overlaps [grow $box $spacing] $other_box] && ($other ne [$net getName] || ![overlaps [grow $box 1] $other_box])} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set chosen $box
      break
    }
  }
  odb::dbSBox_create [net_swire $net] $tech_layer {*}$chosen NONE
  lappend htree_shapes [list [$net getName] $layer $chosen]
}

# via stack from the M1 pin up to M6 (top 6) or M7 (top 7)
proc draw_stack {net inst pin top {bare {}}} {
  global htree_stack htree_via_layers htree_graph htree_rc wire_width
  lassign [drop $inst $pin] x y
  set resistance 0.0
  foreach via [lrange $htree_stack 0 [expr {$top - 2}]] cut [lrange $htree_via_layers 0 [expr {$top - 2}]] {
    draw_via $net $via $x $y
    set resistance [expr {$resistance + 1000 * [lindex [dict get $htree_rc $cut] 0]}]
  }
  foreach layer [lrange {M2 M3 M4 M5 M6} 0 [expr {$top - 3}]] {
    if {$layer in $bare} {
      continue
    }
    if {$layer eq "M6"} {
      draw_patch $net M6 $x $y [um $wire_width]
    } else {
      draw_patch $net $layer $x $y
    }
  }
  dict lappend htree_graph [$net getName] [list "[$inst getName]:$pin" "$x $y" $resistance 0]
  return [list $x $y]
}

# link to a vertical line at line_x: M6 at the drop's height
proc link_h {net inst pin line_x} {
  lassign [draw_stack $net $inst $pin 6] x y
  if {$x != $line_x} {
    draw_wire $net M6 $x $y $line_x $y
    draw_via $net VIA67 $line_x $y
  } else {
    draw_via $net VIA67 $x $y
    draw_patch $net M6 $x $y [um $::wire_width]
  }
  return $y
}

# link to a horizontal bus at bus_y: M7 at the drop's column
proc link_v {net inst pin bus_y} {
  global htree_lines
  lassign [draw_stack $net $inst $pin 7] x y
  draw_wire $net M7 $x $y $x $bus_y
  draw_via $net VIA67 $x $bus_y
  lappend htree_lines [list $x [expr {min($y, $bus_y)}] [expr {max($y, $bus_y)}] [$net getName]]
  return $x
}

# link between neighbours in a block
# The driver's Y drop and the load's A drop are 0.054 um apart in x and
# 0.13 um in y, so separate pads on M5 and M6 would face each other closer
# than the corner and line spacing, and the deck allows no bent shape on
# either layer. One rectangle on each layer covers both stacks instead.
proc link_local {net driver load} {
  global tech htree_shapes htree_graph htree_rc wire_width
  lassign [draw_stack $net $driver Y 6 {M5 M6}] x1 y1
  lassign [draw_stack $net $load A 6 {M5 M6}] x2 y2
  foreach layer {M5 M6} half [list [um 0.027] [expr {[um $wire_width] / 2}]] {
    set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    odb::dbSBox_create [net_swire $net] [$tech findLayer $layer] {*}$box NONE
    lappend htree_shapes [list [$net getName] $layer $box]
  }
  lassign [dict get $htree_rc M6] r c
  set length [to_um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
  dict lappend htree_graph [$net getName] [list "$x1 $y1" "$x2 $y2" [expr {1000 * $r * $length}] [expr {$::htree_cap_scale * $c * $length}]]
}

# a straight line through a set of points, drawn piece by piece so each joint is a node
proc draw_line {net layer fixed points {width {}}} {
  global htree_lines
  set coords [lsort -integer -unique $points]
  foreach from [lrange $coords 0 end-1] to [lrange $coords 1 end] {
    if {$layer eq "M6"} {
      draw_wire $net M6 $from $fixed $to $fixed $width
    } else {
      draw_wire $net M7 $fixed $from $fixed $to $width
    }
  }
  if {$layer eq "M7"} {
    lappend htree_lines [list $fixed [lindex $coords 0] [lindex $coords end] [$net getName]]
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# M6 pads and links keep clear of other nets' bus tracks
proc track_clear {box net} {
  global used_tracks wire_width tech
  # A wire wider than 0.032 um needs 0.072 um to its neighbours (the M6 spacing table).
  set reach [expr {[um $wire_width] / 2 + [[$tech findLayer M6] getSpacing [um $wire_width]]}]
  foreach track [dict get $used_tracks M6] {
    lassign $track coord from to owner
    if {$owner ne $net && [overlaps $box [list $from [expr {$coord - $reach}] $to [expr {$coord + $reach}]]]} {
      return 0
    }
  }
  return 1
}

proc spef_name {name} {
  return [string map {/ \\/ [ \\[ ] \\] $ \\$} $name]
}

# SPEF of the drawn nets, one RC tree each
proc write_htree_spef {file_name ports} {
  global htree_graph block
  set out [open $file_name w]
  puts $out "*SPEF \"IEEE 1481-1998\""
  puts $out "*DESIGN \"[$block getName]\""
  puts $out "*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flow/scripts/htree.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"\""
  puts $out "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $out "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  dict for {net_name edges} $htree_graph {
    set nodes {}
    set caps {}
    set pins {}
    set count 0
    foreach edge $edges {
      foreach end [lrange $edge 0 1] {
        if {[dict exists $nodes $end]} {
          continue
        }
        if {[string first : $end] >= 0} {
          lassign [split $end :] inst pin
          set name "[spef_name $inst]:$pin"
          dict set pins $name [expr {$pin eq "Y" ? "O" : "I"}]
        } elseif {[dict exists $ports $end]} {
          set name [spef_name [dict get $ports $end]]
          dict set pins $name P
        } else {
          set name "[spef_name $net_name]:[incr count]"
        }
        dict set nodes $end $name
        dict set caps $name 0.0
      }
      set half [expr {[lindex $edge 3] / 2}]
      foreach end [lrange $edge 0 1] {
        dict set caps [dict get $nodes $end] [expr {[dict get $caps [dict get $nodes $end]] + $half}]
      }
    }
    set total 0.0
    dict for {name cap} $caps {
      set total [expr {$total + $cap}]
    }
    puts $out "*D_NET [spef_name $net_name] [format %.4f $total]"
    puts $out "*CONN"
    dict for {name direction} $pins {
      if {$direction eq "P"} {
        puts $out "*P $name I"
      } else {
        puts $out "*I $name $direction"
      }
    }
    puts $out "*CAP"
    set index 0
    dict for {name cap} $caps {
      if {$cap > 0} {
        puts $out "[incr index] $name [format %.5f $cap]"
      }
    }
    puts $out "*RES"
    set index 0
    foreach edge $edges {
      lassign $edge from to resistance
      puts $out "[incr index] [dict get $nodes $from] [dict get $nodes $to] [format %.7f [expr {max($resistance, 0.001) / 1000}]]"
    }
    puts $out "*END\n"
  }
  close $out
}

proc pin_arrival {pin scene} {
  tee -quiet -variable text [list report_arrival -scene $scene $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "htree: no rising arrival at $pin in $scene:\n$text"
  }
  return [list $early $late]
}


proc new_net {name} {
  global block htree_nets
  set net [odb::dbNet_create $block clock_$name]
  $net setSigType CLOCK
  lappend htree_nets $net
  return $net
}

# build
# Every tap is four buffers from the root: the root, a first-level buffer at
# the spine's centre for each riser group (and one for the top's registers),
# the group's buffer, and the tap buffer. Early groups get pads ahead of their
# group buffer, and the tree is built and timed again until the taps agree,
# in at most four rounds.
set core_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set strip_y [expr {($port_y + [lindex $trunk 1]) / 2}]
set base_occupied $occupied
set pads {}
dict for {key members} $groups {
  dict set pads $key 0
}
set htree_insts {}
set htree_nets {}
set htree_spef $out_dir/htree.spef
set pad_delay 12.0
set spread_limit 20.0

# The top's own registers leave core_clk for the ninth branch before the first round.
set top_net [odb::dbNet_create $block clock_top]
$top_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "pbm_bank"} {
    $iterm disconnect
    $iterm connect $top_net
  }
}
set spine_low [lindex $spine 1]
set spine_high [lindex $spine 3]
set trunk_low [lindex $trunk 0]
set trunk_high [lindex $trunk 2]
set upper_branches [lsort -integer -unique [lmap key [dict keys $groups] { lindex $key 0 }]]
set upper_branches [lsearch -all -inline -not -exact $upper_branches 0]

for {set round 1} {$round <= 4} {incr round} {
  foreach inst $htree_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $htree_nets {
    odb::dbNet_destroy $net
  }
  foreach swire [$core_net getSWires] {
    odb::dbSWire_destroy $swire
  }
  set htree_insts {}
  set htree_nets {}
  set htree_shapes {}
  set htree_graph {}
  set htree_lines {}
  set used_tracks [list M6 {} M7 [list [list $port_x 0 [expr {$strip_y + [um 2]}] core_clk]]]
  set occupied $base_occupied

  # tracks
  set trunk_net [new_net trunk]
  set trunk_bus [free_track M6 $spine_y $spine_low $spine_high [expr {$trunk_x - [um 20]}] [expr {$trunk_x + [um 20]}] clock_trunk]
  # The south line stands 2.5 um east of the trunk's centre, so that the root
  # fits between it and the port's line: the root's input link runs west to
  # the port's line and its output link east to the south line, and the two
  # never face each other 0.13 um apart.
  set south_line [free_track M7 [expr {$trunk_x + [um 2.5]}] $trunk_low $trunk_high 0 [expr {$trunk_bus + [um 1]}] clock_trunk]

  set upper {}
  foreach branch_index $upper_branches {
    set branch [lindex $branches $branch_index]
    set branch_y [expr {([lindex $branch 1] + [lindex $branch 3]) / 2}]
    set net [new_net branch$branch_index]
    set spine_bus [free_track M6 $spine_y $spine_low $spine_high [expr {$trunk_x - [um 20]}] [expr {$trunk_x + [um 20]}] [$net getName]]
    set line [free_track M7 $trunk_x $trunk_low $trunk_high [expr {$spine_bus - [um 1]}] [expr {$branch_y + [um 1]}] [$net getName]]
    set branch_bus [free_track M6 $branch_y [lindex $branch 1] [lindex $branch 3] [lindex $branch 0] [lindex $branch 2] [$net getName]]
    dict set upper $branch_index [list $net $spine_bus $line $branch_bus $branch_y]
  }

  set plan {}
  dict for {key members} $groups {
    lassign $key branch_index x
    set branch [lindex $branches $branch_index]
    set branch_y [expr {([lindex $branch 1] + [lindex $branch 3]) / 2}]
    set label group${branch_index}_[format %.0f [to_um $x]]
    set out_net [new_net $label]
    if {$branch_index == 0} {
      set in_net [new_net ${label}_feed]
      set feed_bus [free_track M6 $spine_y $spine_low $spine_high [expr {min($x, $trunk_x) - [um 20]}] [expr {max($x, $trunk_x) + [um 20]}] [$in_net getName]]
      set stage_x [expr {$x == $trunk_x ? $x - [um 14] : $x + ($x < $trunk_x ? 1 : -1) * [um 5]}]
    } else {
      lassign [dict get $upper $branch_index] in_net spine_bus line feed_bus
      set stage_x [expr {$x == $trunk_x ? $x + [um 5] : $trunk_x - [um 5]}]
    }
    set tap_ys [lmap name $members { lindex [dict get $taps $name] 1 }]
    set riser_low [expr {min($branch_y, [tcl::mathfunc::min {*}$tap_ys]) - [um 1]}]
    set riser_high [expr {max($branch_y, [tcl::mathfunc::max {*}$tap_ys]) + [um 1]}]
    set riser_bus [free_track M6 $branch_y [lindex $branch 1] [lindex $branch 3] [expr {min($x, $stage_x) - [um 20]}] [expr {max($x, $stage_x) + [um 20]}] [$out_net getName]]
    set riser [free_track M7 $x [expr {$x - $corridor_width / 2}] [expr {$x + $corridor_width / 2}] $riser_low $riser_high [$out_net getName]]
    dict set plan $key [list $label $branch_index $branch $in_net $out_net $feed_bus $riser_bus $riser $stage_x $members]
  }

  # root in the south strip
  set root_cells [list [list $htree_root_master [list A [list h $port_x core_clk] Y [list h $south_line clock_trunk]]]]
  set root [lindex [commit_block htree_root $root_cells [place_block htree_root $root_cells [expr {$port_x + [um 0.2]}] $strip_y {}]] 0]
  connect_pin $root A $core_net
  connect_pin $root Y $trunk_net

  # first level at the spine's centre, one buffer per spine group, per upper branch and for the top
  set first {}
  dict for {key item} $plan {
    if {[lindex $key 0] == 0} {
      lappend first [list $key [lindex $item 3] [lindex $item 5]]
    }
  }
  dict for {branch_index item} $upper {
    lappend first [list branch$branch_index [lindex $item 0] [lindex $item 1]]
  }
  lappend first [list top $top_net {}]
  set first_level {}
  set offset [expr {-([llength $first] - 1) / 2.0}]
  foreach item $first {
    lassign $item key net bus
    set y_need [expr {$bus eq {} ? [list none] : [list v $bus [$net getName]]}]
    set cells [list [list $htree_master [list A [list v $trunk_bus clock_trunk] Y $y_need]]]
    set name htree_[expr {[string match branch* $key] || $key eq "top" ? $key : [lindex [dict get $plan $key] 0]}]_first
    set target_x [expr {$trunk_x + round($offset * [um 3.5])}]
    if {abs($target_x - $trunk_x) < [um 1.5]} {
      set target_x [expr {$trunk_x + [um 1.5]}]
    }
    set inst [lindex [commit_block $name $cells [place_block $name $cells $target_x [expr {$spine_low - [um 1.5]}] {}]] 0]
    connect_pin $inst A $trunk_net
    connect_pin $inst Y $net
    lappend first_level [list $key $inst $bus $net]
    set offset [expr {$offset + 1}]
  }

  # second level: pads and the group's buffer in one row, then the taps
  set second_level {}
  set tap_insts {}
  dict for {key item} $plan {
    lassign $item label branch_index branch in_net out_net feed_bus riser_bus riser stage_x members
    set count [dict get $pads $key]
    set cells {}
    for {set index 0} {$index <= $count} {incr index} {
      set a_need [expr {$index == 0 ? [list v $feed_bus [$in_net getName]] : [list local clock_${label}_pad$index]}]
      set y_need [expr {$index == $count ? [list v $riser_bus [$out_net getName]] : [list local clock_${label}_pad[expr {$index + 1}]]}]
      set master [expr {$index == $count ? $htree_master : $htree_pad_master}]
      lappend cells [list $master [list A $a_need Y $y_need]]
    }
    set target_y [expr {[lindex $branch 1] - [um 1.5]}]
    set insts [commit_block htree_$label $cells [place_block htree_$label $cells $stage_x $target_y {}]]
    connect_pin [lindex $insts 0] A $in_net
    for {set index 1} {$index <= $count} {incr index} {
      set net [new_net ${label}_pad$index]
      connect_pin [lindex $insts [expr {$index - 1}]] Y $net
      connect_pin [lindex $insts $index] A $net
    }
    connect_pin [lindex $insts end] Y $out_net
    lappend second_level [list $key $insts]

    foreach name $members {
      lassign [dict get $taps $name] tap_x tap_y x1 y1 x2 y2
      set cells [list [list $htree_master [list A [list h $riser [$out_net getName]] Y [list none]]]]
      set inst [lindex [commit_block htree_tap_$name $cells [place_block htree_tap_$name $cells [expr {$tap_x - [um 0.5]}] [expr {$tap_y - [um 0.135]}] [list $x1 $y1 $x2 $y2]]] 0]
      set tap_net [new_net tap_$name]
      connect_pin $inst A $out_net
      connect_pin $inst Y $tap_net
      connect_pin [$block findInst $name] core_clk $tap_net
      lappend tap_insts [list $key $name $inst]
    }
  }

  # wires
  set port_node "$port_x $port_y"
  set root_a [link_h $core_net $root A $port_x]
  # The line from the port takes the pin's width, since the deck allows no
  # bent M7 shape and the pin and a wider line would form one.
  draw_line $core_net M7 $port_x [list $port_y $root_a] [expr {[$port_box xMax] - [$port_box xMin]}]
  set root_y [link_h $trunk_net $root Y $south_line]
  draw_line $trunk_net M7 $south_line [list $root_y $trunk_bus]
  draw_via $trunk_net VIA67 $south_line $trunk_bus
  set trunk_points [list $south_line]
  foreach item $first_level {
    lassign $item key inst bus net
    lappend trunk_points [link_v $trunk_net $inst A $trunk_bus]
  }
  draw_line $trunk_net M6 $trunk_bus $trunk_points

  foreach item $first_level {
    lassign $item key inst bus net
    if {$key eq "top"} {
      continue
    }
    set points [list [link_v $net $inst Y $bus]]
    if {[string match branch* $key]} {
      set branch_index [string range $key 6 end]
      lassign [dict get $upper $branch_index] net spine_bus line branch_bus branch_y
      lappend points $line
      draw_via $net VIA67 $line $spine_bus
      draw_line $net M7 $line [list $spine_bus $branch_bus]
      draw_via $net VIA67 $line $branch_bus
      set branch_points [list $line]
      foreach stage $second_level {
        lassign $stage group_key insts
        if {[lindex $group_key 0] == $branch_index} {
          lappend branch_points [link_v $net [lindex $insts 0] A $branch_bus]
        }
      }
      draw_line $net M6 $branch_bus $branch_points
    } else {
      lassign [dict get $plan $key] label branch_index branch in_net
      foreach stage $second_level {
        if {[lindex $stage 0] eq $key} {
          lappend points [link_v $net [lindex $stage 1 0] A $bus]
        }
      }
    }
    draw_line $net M6 $bus $points
  }

  foreach stage $second_level {
    lassign $stage key insts
    lassign [dict get $plan $key] label branch_index branch in_net out_net feed_bus riser_bus riser
    foreach driver [lrange $insts 0 end-1] load [lrange $insts 1 end] {
      link_local [[$driver findITerm Y] getNet] $driver $load
    }
    set last [lindex $insts end]
    draw_line $out_net M6 $riser_bus [list [link_v $out_net $last Y $riser_bus] $riser]
    draw_via $out_net VIA67 $riser $riser_bus
    set riser_points [list $riser_bus]
    foreach tap $tap_insts {
      if {[lindex $tap 0] eq $key} {
        lappend riser_points [link_h $out_net [lindex $tap 2] A $riser]
      }
    }
    draw_line $out_net M7 $riser $riser_points
  }

  # timing of the taps at the slow corner
  write_htree_spef $htree_spef [dict create $port_node core_clk]
  read_spef $htree_spef
  set arrivals {}
  set group_arrivals {}
  foreach tap $tap_insts {
    lassign $tap key name inst
    set late [lindex [pin_arrival $name/core_clk slow] 1]
    dict set arrivals $name $late
    dict lappend group_arrivals $key $late
  }
  set values [dict values $arrivals]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "htree: round %d, tap arrivals at SS %.1f to %.1f ps, spread %.1f ps, pads %s" $round \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread [dict values $pads]]

  # measured delay of one pad
  set measured {}
  foreach stage $second_level {
    lassign $stage key insts
    foreach inst [lrange $insts 0 end-1] {
      set name [$inst getName]
      lappend measured [expr {[lindex [pin_arrival $name/Y slow] 1] - [lindex [pin_arrival $name/A slow] 1]}]
    }
  }
  if {[llength $measured]} {
    set pad_delay [expr {max(1.0, [tcl::mathop::+ {*}$measured] / double([llength $measured]))}]
  }
  if {$spread <= $spread_limit || $round == 4} {
    break
  }
  set latest 0.0
  dict for {key values} $group_arrivals {
    dict set group_arrivals $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set latest [expr {max($latest, [dict get $group_arrivals $key])}]
  }
  dict for {key arrival} $group_arrivals {
    dict set pads $key [expr {[dict get $pads $key] + round(($latest - $arrival) / $pad_delay)}]
  }
}
set htree_spread $spread

# The tap buffers now hold the tap points. Their keep-outs go, because the
# legalizer counts a cell inside a blockage as out of its row.
dict for {name tap} $taps {
  odb::dbBlockage_destroy [lindex $tap 6]
}

# The floorplan's 2 um reservation gives way to keep-outs one spacing wider
# than each wire, so signal wires stay double spacing from the tree.
foreach layer {M6 M7} {
  foreach item [dict get $corridors $layer] {
    odb::dbObstruction_destroy [lindex $item 4]
  }
}
set keepout_margin [um $wire_width]
foreach shape $htree_shapes {
  lassign $shape net layer box
  lassign $box x1 y1 x2 y2
  if {$layer in {M6 M7} && max($x2 - $x1, $y2 - $y1) > [um 0.1]} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}[grow $box $keepout_margin]
  }
}

# short and spacing check of the drawn tree against itself and the supplies
proc check_htree {} {
  global htree_shapes tech
  set faults {}
  set by_layer {}
  foreach shape $htree_shapes {
    lassign $shape net layer box
    dict lappend by_layer $layer [list $net $box]
    set spacing [[$tech findLayer $layer] getSpacing]
    if {[blocked $layer [grow $box [expr {$spacing - 1}]]]} {
      lappend faults "$net $layer [lmap value $box { to_um $value }] meets a supply shape"
    }
  }
  # Spacing follows the wider shape of each pair (the layers' spacing tables:
  # 0.072 um on M4 to M7 next to a wire wider than the minimum).
  dict for {layer shapes} $by_layer {
    set tech_layer [$tech findLayer $layer]
    set count [llength $shapes]
    set widths {}
    foreach shape $shapes {
      lassign [lindex $shape 1] x1 y1 x2 y2
      lappend widths [expr {min($x2 - $x1, $y2 - $y1)}]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] net box
      set width [lindex $widths $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] other other_box
        if {$other eq $net} {
          continue
        }
        set spacing [$tech_layer getSpacing [expr {max($width, [lindex $widths $j])}]]
        if {[overlaps [grow $box [expr {$spacing - 1}]] $other_box]} {
          lappend faults "$net and $other on $layer at [lmap value $box { to_um $value }]"
        }
      }
    }
  }
  return $faults
}
set faults [check_htree]
if {[llength $faults]} {
  puts [join [lrange $faults 0 19] \n]
  error "htree: [llength $faults] shorts or spacing faults in the drawn tree"
}
puts "htree: [llength $htree_insts] buffers, [llength $htree_shapes] shapes, no shorts or spacing faults against the supplies or each other"
