# H-tree special wiring rewritten as routed wiring after the detailed route

# The extractor skips special nets, so once both routers are done each tree
# net's SWire becomes a FIXED dbWire of exactly the same shapes, and the net
# stops being special. The wide M6 and M7 lines keep their width through a
# block non-default rule.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# tree nets
# core_clk keeps the port's SIGNAL type, so every special net with SWires
# that is not a supply is taken, not only the CLOCK ones.
set htree_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [llength [$net getSWires]] && [$net getSigType] ni {POWER GROUND}} {
    lappend htree_nets $net
  }
}
if {[llength $htree_nets] == 0} {
  if {[$block findNonDefaultRule HTREE_WIRE] ne "NULL"} {
    puts "htree_wires: the tree is already in routed wiring"
    return
  }
  error "htree_wires: no special clock nets with wires"
}

proc pin_node {graph boxes} {
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    foreach node [dict keys $graph] {
      lassign $node node_layer x y
      if {$node_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return $node
      }
    }
  }
  return {}
}

# wire widths
# Each layer's wires have one width, the most common among the tree's boxes.
# A box of any other width is a patch: the rectangle over two neighbouring
# stacks in a row of pads, which joins them on M5 and M6.
set width_counts {}
foreach net $htree_nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set width [expr {min([$sbox xMax] - [$sbox xMin], [$sbox yMax] - [$sbox yMin])}]
        dict incr width_counts "[[$sbox getTechLayer] getName] $width"
      }
    }
  }
}
set wire_width_of {}
dict for {key count} $width_counts {
  lassign $key layer width
  if {![dict exists $wire_width_of $layer] || $count > [lindex [dict get $wire_width_of $layer] 1]} {
    dict set wire_width_of $layer [list $width $count]
  }
}

# node sets joined through the edges so far, for the patches
proc component {parents node} {
  while {[dict get $parents $node] ne $node} {
    set node [dict get $parents $node]
  }
  return $node
}

# shape graph and checks
# Nodes are "layer x y" points and edges are the wire pieces and vias between
# them. Every net is checked before any is changed.
set widths {}
set plans {}
set tree_boxes {}
foreach net $htree_nets {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    error "htree_wires: $name already has routed wiring"
  }
  set graph {}
  set edges {}
  set patches {}
  set net_widths {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        lassign [$sbox getViaXY] x y
        if {$via eq "NULL"} {
          error "htree_wires: $name has a block via at $x $y"
        }
        set edge [list via $via "[[$via getBottomLayer] getName] $x $y" "[[$via getTopLayer] getName] $x $y"]
      } else {
        set layer [[$sbox getTechLayer] getName]
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        dict set tree_boxes "$layer $box" 1
        lassign $box x1 y1 x2 y2
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$width != [lindex [dict get $wire_width_of $layer] 0] && $length < 3 * $width} {
          lappend patches [list $layer $box]
          continue
        }
        if {$x2 - $x1 == $y2 - $y1 || $width % 2} {
          error "htree_wires: $name has a $layer box $box that is not a centre-line wire"
        }
        if {[dict exists $net_widths $layer] && [dict get $net_widths $layer] != $width} {
          error "htree_wires: $name has a $layer box $box of width $width, its other $layer wires are [dict get $net_widths $layer]"
        }
        dict set net_widths $layer $width
        set half [expr {$width / 2}]
        if {$x2 - $x1 > $y2 - $y1} {
          set edge [list wire $layer "$layer [expr {$x1 + $half}] [expr {$y1 + $half}]" "$layer [expr {$x2 - $half}] [expr {$y1 + $half}]"]
        } else {
          set edge [list wire $layer "$layer [expr {$x1 + $half}] [expr {$y1 + $half}]" "$layer [expr {$x1 + $half}] [expr {$y2 - $half}]"]
        }
      }
      foreach end [lrange $edge 2 3] {
        dict lappend graph $end [llength $edges]
      }
      lappend edges $edge
    }
  }

  # patches
  # A patch joins every node of its layer that it covers. Where two of them
  # are not yet joined through wires and vias, the patch is an edge between
  # them (a link). Each patch is drawn at the first node it covers.
  set parents {}
  foreach node [dict keys $graph] {
    dict set parents $node $node
  }
  foreach edge $edges {
    set a [component $parents [lindex $edge 2]]
    set b [component $parents [lindex $edge 3]]
    if {$a ne $b} {
      dict set parents $a $b
    }
  }
  set patch_at {}
  foreach patch $patches {
    lassign $patch layer box
    lassign $box x1 y1 x2 y2
    set covered {}
    foreach node [dict keys $graph] {
      lassign $node node_layer x y
      if {$node_layer eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend covered $node
      }
    }
    if {[llength $covered] == 0} {
      error "htree_wires: $name has a $layer patch $box over no point of its wires"
    }
    set first [lindex $covered 0]
    dict lappend patch_at $first $box
    foreach node [lrange $covered 1 end] {
      set a [component $parents $first]
      set b [component $parents $node]
      if {$a ne $b} {
        dict set parents $a $b
        set edge [list link $layer $first $node $box]
        foreach end [list $first $node] {
          dict lappend graph $end [llength $edges]
        }
        lappend edges $edge
      }
    }
  }

  # pins on the shapes
  set terms {}
  set root {}
  foreach iterm [$net getITerms] {
    set boxes [lmap geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
    set node [pin_node $graph $boxes]
    if {$node eq {}} {
      error "htree_wires: $name does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict lappend terms $node [list ITerm $iterm]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set root $node
    }
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set node [pin_node $graph $boxes]
    if {$node eq {}} {
      error "htree_wires: $name does not reach port [$bterm getName]"
    }
    dict lappend terms $node [list BTerm $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      set root $node
    }
  }
  if {$root eq {}} {
    error "htree_wires: $name has no driver"
  }

  # one tree from the driver
  set reached [list $root]
  set seen [dict create $root 1]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    foreach edge [dict get $graph [lindex $reached $index]] {
      foreach end [lrange [lindex $edges $edge] 2 3] {
        if {![dict exists $seen $end]} {
          dict set seen $end 1
          lappend reached $end
        }
      }
    }
  }
  if {[llength $reached] != [dict size $graph]} {
    set lost {}
    foreach node [dict keys $graph] {
      if {![dict exists $seen $node]} {
        lappend lost "($node)"
      }
    }
    error "htree_wires: $name is not one connected tree, the driver reaches [llength $reached] of [dict size $graph] shape ends and not [join [lrange $lost 0 3] {, }]"
  }
  if {[llength $edges] != [dict size $graph] - 1} {
    error "htree_wires: $name has a loop or a doubled shape ([llength $edges] shapes on [dict size $graph] points)"
  }
  dict set plans $net [list $graph $edges $terms $root $patch_at]
  dict set widths $net $net_widths
}

# wide-wire rules
# The tree's nets share one rule at the common widths. A net with a wire of
# another width (core_clk's line from its pin, at the pin's width) gets a rule
# of its own. The rules also name the via stacks' lower layers at their
# default width: a net's rule covers all of its wiring, and a DEF reader
# rejects a rule that lacks a layer the net uses, as sign-off's routing check
# did on M1 to M5.
set common {}
dict for {layer item} $wire_width_of {
  dict set common $layer [lindex $item 0]
}
set rules {}
set rule_of {}
foreach net [concat [list {}] $htree_nets] {
  set layer_widths $common
  if {$net ne {}} {
    set layer_widths [dict merge $layer_widths [dict get $widths $net]]
  }
  set key [lsort -stride 2 $layer_widths]
  if {![dict exists $rules $key]} {
    set rule_name [expr {[dict size $rules] == 0 ? "HTREE_WIRE" : "HTREE_WIRE_[dict size $rules]"}]
    set wire_rule [$block findNonDefaultRule $rule_name]
    if {$wire_rule eq "NULL"} {
      set wire_rule [odb::dbTechNonDefaultRule_create $block $rule_name]
    }
    dict for {layer width} $layer_widths {
      set tech_layer [$tech findLayer $layer]
      set rule [$wire_rule getLayerRule $tech_layer]
      if {$rule eq "NULL"} {
        set rule [odb::dbTechLayerRule_create $wire_rule $tech_layer]
      }
      $rule setWidth $width
      $rule setSpacing [$tech_layer getSpacing $width]
    }
    foreach tech_layer [$tech getLayers] {
      if {[$tech_layer getType] ne "ROUTING" || [$wire_rule getLayerRule $tech_layer] ne "NULL"} {
        continue
      }
      set rule [odb::dbTechLayerRule_create $wire_rule $tech_layer]
      $rule setWidth [$tech_layer getWidth]
      $rule setSpacing [$tech_layer getSpacing]
    }
    dict set rules $key $wire_rule
  }
  if {$net ne {}} {
    dict set rule_of $net [dict get $rules $key]
  }
}

# encoding
# A new path starts at every branch and wherever the layer's rule changes. A
# junction on a via is taken on the via's exit layer, which is the layer the
# walk has just reached.
proc add_terms {node} {
  global encoder terms patch_at
  if {[dict exists $terms $node]} {
    foreach term [dict get $terms $node] {
      lassign $term kind object
      $encoder add$kind $object
    }
  }
  # patches, relative to the node
  if {[dict exists $patch_at $node]} {
    lassign $node layer x y
    foreach box [dict get $patch_at $node] {
      lassign $box x1 y1 x2 y2
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
  }
}

# A link's wire: the bend point (or the far end, for a straight link) of a
# path from one covered point to the other whose wire, with its half-width
# ends, lies inside the patch.
proc link_path {from to box rule} {
  global tech
  lassign $from layer x1 y1
  lassign $to layer x2 y2
  lassign $box bx1 by1 bx2 by2
  set width [expr {$rule eq "NULL" ? [[$tech findLayer $layer] getWidth] : [$rule getWidth]}]
  set half [expr {$width / 2}]
  set corners [list [list $x2 $y1] [list $x1 $y2]]
  if {$x1 == $x2 || $y1 == $y2} {
    set corners [list [list $x2 $y2]]
  }
  foreach corner $corners {
    lassign $corner cx cy
    set inside 1
    foreach {ax ay bx by} [list $x1 $y1 $cx $cy $cx $cy $x2 $y2] {
      if {min($ax, $bx) - $half < $bx1 || max($ax, $bx) + $half > $bx2 || min($ay, $by) - $half < $by1 || max($ay, $by) + $half > $by2} {
        set inside 0
      }
    }
    if {$inside} {
      return $corner
    }
  }
  error "htree_wires: no wire of width $width from ($from) to ($to) fits in the $layer patch $box"
}

proc walk_tree {node junction from} {
  global encoder graph edges tech wire_rule path_rule encoded
  set branch 0
  foreach edge [dict get $graph $node] {
    if {$edge == $from} {
      continue
    }
    lassign [lindex $edges $edge] kind item near far box
    set next [expr {$near eq $node ? $far : $near}]
    set rule [$wire_rule getLayerRule [$tech findLayer [lindex $next 0]]]
    if {$branch || ($kind ne "via" && $rule ne $path_rule)} {
      if {$rule eq "NULL"} {
        $encoder newPath $junction FIXED
      } else {
        $encoder newPath $junction FIXED $rule
      }
      set path_rule $rule
    }
    incr branch
    if {$kind eq "via"} {
      set next_junction [$encoder addTechVia $item]
    } elseif {$kind eq "link"} {
      # The patch drawn at one end covers the link, but the extractor reads
      # only centre-line wires: a net joined by a patch alone came out in two
      # parts, with no resistance between its driver and its load. So the
      # link is also a wire, straight or with one bend, at the path's width,
      # inside the patch, so that the drawn shapes stay the same.
      set corner [link_path $node $next $box $rule]
      set next_junction [$encoder addPoint {*}$corner]
      if {$corner ne [lrange $next 1 2]} {
        set next_junction [$encoder addPoint {*}[lrange $next 1 2]]
      }
    } else {
      set next_junction [$encoder addPoint {*}[lrange $next 1 2]]
    }
    incr encoded
    add_terms $next
    walk_tree $next $next_junction $edge
  }
}

set encoder [odb::dbWireEncoder]
foreach net $htree_nets {
  lassign [dict get $plans $net] graph edges terms root patch_at
  set wire_rule [dict get $rule_of $net]
  $encoder begin [odb::dbWire_create $net]
  set root_layer [$tech findLayer [lindex $root 0]]
  set path_rule [$wire_rule getLayerRule $root_layer]
  if {$path_rule eq "NULL"} {
    $encoder newPath $root_layer FIXED
  } else {
    $encoder newPath $root_layer FIXED $path_rule
  }
  set junction [$encoder addPoint {*}[lrange $root 1 2]]
  add_terms $root
  set encoded 0
  walk_tree $root $junction -1
  $encoder end
  if {$encoded != [llength $edges]} {
    error "htree_wires: [$net getName] encoded $encoded of [llength $edges] shapes"
  }

  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $net setNonDefaultRule $wire_rule
}
puts "htree_wires: [llength $htree_nets] nets moved to routed wiring under [dict size $rules] rules ([join [lmap rule [dict values $rules] { $rule getName }] {, }])"

# keep-outs
# The tree stage put an obstruction one wire width wider than each M6 and M7
# line, so that the detailed router kept signal wires at double spacing from
# the tree. With the route done they go, because a reader of the routed
# database (sign-off's routing check) takes a wire over an obstruction as a
# short. They are found as exactly those boxes; the floorplan's own
# obstructions stay.
set margin [lindex [dict get $wire_width_of M6] 0]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M6 M7}} {
    continue
  }
  set inner [list $layer [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  if {[dict exists $tree_boxes [join $inner]]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed == 0} {
  error "htree_wires: none of the tree stage's keep-outs was found"
}
puts "htree_wires: $removed keep-outs around the tree's M6 and M7 wires removed"
