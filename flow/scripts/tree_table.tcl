# Branch table of the top's H-tree from a routed database

# The timing part needs the flow's libraries, so load.tcl is sourced only with a SPEF.
if {[info exists ::env(SPEF)]} {
  source $::env(FLOW_DIR)/scripts/load.tcl
  read_db $::env(IN_ODB)
  set_flow_rc
  set ::clock_tree_built 1
  read_flow_sdc
} else {
  read_db $::env(IN_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pad_pattern BUFx4f_*

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_of {inst} {
  return [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
}

# tree nets
set tree_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match HTREE_WIRE* [$rule getName]]} {
    lappend tree_nets $net
  }
}
if {[llength $tree_nets] == 0} {
  error "tree_table: no nets with an HTREE_WIRE rule in [file tail $::env(IN_ODB)], so the tree is not in routed wiring"
}

# union of wire points
proc join_points {a b} {
  global parents
  set a [find_point $a]
  set b [find_point $b]
  if {$a ne $b} {
    dict set parents $a $b
  }
}

proc find_point {a} {
  global parents
  if {![dict exists $parents $a]} {
    dict set parents $a $a
  }
  while {[dict get $parents $a] ne $a} {
    set a [dict get $parents $a]
  }
  return $a
}

# wire decoding
# Every opcode of the net's wire is read. The extractor follows only the
# centre-line paths and their vias, so a rectangle joins nothing here: a net
# whose pins fall into two parts of the paths is one that extraction splits.
proc decode_net {net} {
  global parents tech
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "tree_table: $name has an HTREE_WIRE rule but no routed wire"
  }
  set rule [$net getNonDefaultRule]
  set lengths {}
  set widths {}
  set vias 0
  set rects 0
  set parents {}
  set pins {}
  set ::points {}
  set ::edges {}
  set previous {}
  set previous_xy {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        set previous {}
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set previous [$decoder getJunctionValue]
        set previous_xy [dict get $::points $previous]
      } \
      $::odb::dbWireDecoder_RULE {
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set id [$decoder getJunctionId]
        set xy [lrange [$decoder getPoint] 0 1]
        dict set ::points $id $xy
        find_point $id
        if {$previous ne {}} {
          lassign $previous_xy x1 y1
          lassign $xy x2 y2
          if {$x1 != $x2 && $y1 != $y2} {
            error "tree_table: $name has a diagonal wire from ($x1 $y1) to ($x2 $y2)"
          }
          set layer [$decoder getLayer]
          set layer_name [$layer getName]
          dict incr lengths $layer_name [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
          set width [expr {$layer_rule eq "NULL" ? [$layer getWidth] : [$layer_rule getWidth]}]
          dict set widths $layer_name $width
          join_points $previous $id
          dict lappend ::edges $previous [list $id [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
          dict lappend ::edges $id [list $previous [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
        }
        set previous $id
        set previous_xy $xy
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set id [$decoder getJunctionId]
        dict set ::points $id $previous_xy
        if {$previous eq {}} {
          error "tree_table: $name has a via with no point before it"
        }
        join_points $previous $id
        dict lappend ::edges $previous [list $id 0]
        dict lappend ::edges $id [list $previous 0]
        set previous $id
        incr vias
      } \
      $::odb::dbWireDecoder_RECT {
        incr rects
      } \
      $::odb::dbWireDecoder_ITERM {
        dict set pins [pin_name [$decoder getITerm]] $previous
      } \
      $::odb::dbWireDecoder_BTERM {
        dict set pins [[$decoder getBTerm] getName] $previous
      } \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } \
      default {
        error "tree_table: $name has a wire opcode $op that this table does not read"
      }
  }

  # parts of the net as the extractor sees it
  set parts {}
  foreach iterm [$net getITerms] {
    set pin [pin_name $iterm]
    if {[dict exists $pins $pin]} {
      dict set parts [find_point [dict get $pins $pin]] 1
    } else {
      dict set parts "unwired $pin" 1
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getName]
    if {[dict exists $pins $pin]} {
      dict set parts [find_point [dict get $pins $pin]] 1
    } else {
      dict set parts "unwired $pin" 1
    }
  }

  # drawn length from the driver to each pin along the centre lines
  set reach {}
  set driver [lindex [driver_of $net] 1]
  if {[dict exists $pins $driver]} {
    set distance [dict create [dict get $pins $driver] 0]
    set stack [list [dict get $pins $driver]]
    while {[llength $stack]} {
      set node [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {![dict exists $::edges $node]} {
        continue
      }
      foreach edge [dict get $::edges $node] {
        lassign $edge other length
        if {![dict exists $distance $other]} {
          dict set distance $other [expr {[dict get $distance $node] + $length}]
          lappend stack $other
        }
      }
    }
    dict for {pin node} $pins {
      if {[dict exists $distance $node]} {
        dict set reach $pin [dict get $distance $node]
      }
    }
  }
  return [list $lengths $widths $vias $rects [dict size $parts] $reach]
}

# driver and loads
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return {}
  }
  return [list [$iterm getInst] [pin_name $iterm]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  return [lsort $loads]
}

set lines {}
lappend lines "# Generated by flow/scripts/tree_table.tcl from [file tail $::env(IN_ODB)][expr {[info exists ::env(SPEF)] ? " and [file tail $::env(SPEF)]" : ""}] (lengths in um, centre lines)"
lappend lines ""
lappend lines "H-tree nets"
lappend lines [format "%-26s %-13s %-42s %5s %8s %8s %8s %11s %5s %5s  %s" net rule driver loads M6 M7 M1-M5 M6/M7_width vias rects parts]

set split_nets {}
set net_faults {}
set reaches {}
set totals {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tree_nets] {
  set name [$net getName]
  lassign [decode_net $net] lengths widths vias rects parts reach
  dict set reaches $name $reach
  set driver [driver_of $net]
  if {$driver eq {}} {
    error "tree_table: $name has no driver"
  }
  if {$parts > 1} {
    dict set split_nets $name $parts
    dict set net_faults $name "in $parts parts on its centre lines"
  }
  if {[$block findInst $name] ne "NULL"} {
    dict set net_faults $name "named like a cell"
  }
  set stack 0
  foreach layer {M1 M2 M3 M4 M5} {
    if {[dict exists $lengths $layer]} {
      incr stack [dict get $lengths $layer]
    }
  }
  set wide {}
  foreach layer {M6 M7} {
    lappend wide [expr {[dict exists $widths $layer] ? [format %.3f [expr {[dict get $widths $layer] / double($dbu)}]] : "-"}]
  }
  foreach layer {M6 M7} {
    dict incr totals $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
  }
  set loads [loads_of $net]
  lappend lines [format "%-26s %-13s %-42s %5d %8s %8s %8s %11s %5d %5d  %d%s" $name [[$net getNonDefaultRule] getName] \
    [lindex $driver 1] [llength $loads] \
    [um [expr {[dict exists $lengths M6] ? [dict get $lengths M6] : 0}]] \
    [um [expr {[dict exists $lengths M7] ? [dict get $lengths M7] : 0}]] \
    [um $stack] [join $wide /] $vias $rects $parts \
    [expr {[dict exists $net_faults $name] ? " ([dict get $net_faults $name])" : ""}]]
  lappend lines "    loads: [join $loads {, }]"
}
lappend lines [format "total drawn M6 %s um, M7 %s um, %d nets, %d in more than one part" \
  [um [dict get $totals M6]] [um [dict get $totals M7]] [llength $tree_nets] [dict size $split_nets]]

# paths from the root to each tap
# Each tap is walked up through the drivers' inputs to the core_clk port.
proc path_to_root {iterm} {
  set net [$iterm getNet]
  set cells {}
  set nets {}
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    lappend nets [$net getName]
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    if {[lindex $driver 0] eq "port"} {
      return [list [lreverse $cells] [lreverse $nets]]
    }
    set inst [lindex $driver 0]
    lappend cells $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

set banks {}
foreach inst [$block getInsts] {
  if {[$inst findITerm core_clk] ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] == 0} {
  error "tree_table: no block with a core_clk pin in [file tail $::env(IN_ODB)]"
}
set banks [lsort -dictionary $banks]

lappend lines ""
lappend lines "Buffers from the core_clk port to each tap"
set tap_nets {}
foreach bank $banks {
  set path [path_to_root [[$block findInst $bank] findITerm core_clk]]
  if {$path eq {}} {
    error "tree_table: $bank/core_clk has no path of buffers to the core_clk port"
  }
  lassign $path cells nets
  dict set tap_nets $bank $nets
  set pads [llength [lsearch -all -glob [lmap cell $cells { [$cell getMaster] getName }] $pad_pattern]]

  # drawn length along the path, the tap's own routed net apart
  set loads [concat [lmap cell $cells { string cat [$cell getName] /A }] [list $bank/core_clk]]
  set drawn 0
  set unjoined 0
  foreach net_name [lrange $nets 0 end-1] load [lrange $loads 0 end-1] {
    if {![dict exists $reaches $net_name]} {
      error "tree_table: $net_name on the path to $bank is not a tree net"
    }
    if {[dict exists $reaches $net_name $load]} {
      incr drawn [dict get $reaches $net_name $load]
    } else {
      incr unjoined
    }
  }
  # The router's wires carry no pins, so the tap net gives its whole length.
  set tap_net [$block findNet [lindex $nets end]]
  set tap_length [um [tcl::mathop::+ 0 {*}[dict values [lindex [decode_net $tap_net] 0]]]]
  lappend lines [format "%-8s drawn %s um from the port%s, tap net %s %s um; %2d buffers, %2d pads: %s" $bank [um $drawn] \
    [expr {$unjoined ? " ($unjoined nets in parts not counted)" : ""}] [$tap_net getName] $tap_length [llength $cells] $pads \
    [join [lmap cell $cells { format "%s (%s)" [$cell getName] [cell_of $cell] }] " > "]]
}

# roots of the top's registers
# They hang on the first-level buffer whose output net is not drawn. Pads are
# followed down to the root that they delay.
set core_net [[$block findBTerm core_clk] getNet]
set root_buffer [[lindex [lmap iterm [$core_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
set trunk [[$root_buffer findITerm Y] getNet]
set ninth {}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set output [[[$iterm getInst] findITerm Y] getNet]
  if {$output ne "NULL" && [lsearch -exact $tree_nets $output] < 0} {
    lappend ninth [list [$iterm getInst] $output]
  }
}
if {[llength $ninth] != 1} {
  error "tree_table: [llength $ninth] first-level buffers drive an undrawn net, expected one for the top's registers"
}
lassign [lindex $ninth 0] top_first top_net

lappend lines ""
lappend lines "Roots of the top's registers, on [$top_net getName] from [$top_first getName] ([cell_of $top_first])"
set roots {}
foreach iterm [$top_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pads {}
  while {[string match $pad_pattern [[$inst getMaster] getName]]} {
    lappend pads $inst
    set next [lmap load [[[$inst findITerm Y] getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $next] != 1} {
      error "tree_table: pad [$inst getName] drives [llength $next] loads"
    }
    set inst [[lindex $next 0] getInst]
  }
  dict set roots [$inst getName] [list $inst $pads]
}
foreach name [lsort [dict keys $roots]] {
  lassign [dict get $roots $name] inst pads
  set faults [lmap pad $pads {
    set net [[$pad findITerm Y] getNet]
    expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
  }]
  lappend lines [format "%-32s %-14s %2d pads%s" $name [cell_of $inst] [llength $pads] \
    [expr {[llength $faults] ? ", [llength $faults] pad nets named like a cell" : ""}]]
}

# arrivals on the extracted route
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)

  proc arrival {pin scene} {
    tee -quiet -variable text [list report_arrival -scene $scene $pin]
    set found {}
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
        if {$clock eq "core_clk" && $edge eq "^"} {
          set found [list $rise_early $rise_late]
        }
        continue
      }
      error "tree_table: report_arrival line not understood at $pin ($scene): $line"
    }
    if {$found eq {} || ![string is double -strict [lindex $found 1]]} {
      error "tree_table: no rising core_clk arrival at $pin ($scene)"
    }
    return $found
  }

  set insertion {}
  foreach scene {slow fast} tag {ss ff} {
    set file [open $::env(BANK_VIEWS_DIR)/pbm_bank_insertion_$tag.txt]
    set value [string trim [read $file]]
    close $file
    if {![string is double -strict $value]} {
      error "tree_table: bank insertion for $tag not understood: $value"
    }
    dict set insertion $scene $value
  }

  lappend lines ""
  lappend lines "Tap arrivals on [file tail $::env(SPEF)] (ps from the core_clk port, early:late)"
  lappend lines [format "%-8s %15s %15s %12s %12s  %s" tap ss ff bank_reg_ss bank_reg_ff "nets on the path read without their wire"]
  set late {slow {} fast {}}
  foreach bank $banks {
    lassign [arrival $bank/core_clk slow] ss_early ss_late
    lassign [arrival $bank/core_clk fast] ff_early ff_late
    dict lappend late slow $ss_late
    dict lappend late fast $ff_late
    set faults [lmap net [dict get $tap_nets $bank] { expr {[dict exists $net_faults $net] ? $net : [continue]} }]
    lappend lines [format "%-8s %7.1f:%-7.1f %7.1f:%-7.1f %12.1f %12.1f  %s" $bank $ss_early $ss_late $ff_early $ff_late \
      [expr {$ss_late + [dict get $insertion slow]}] [expr {$ff_late + [dict get $insertion fast]}] \
      [expr {[llength $faults] ? "[llength $faults] ([join $faults {, }])" : "none"}]]
  }
  foreach scene {slow fast} {
    set values [dict get $late $scene]
    lappend lines [format "spread %-4s %.1f ps (late arrivals %.1f to %.1f)" $scene \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  lappend lines [format "bank registers are the tap plus the bank views' mean insertion, %.1f ps at SS and %.1f ps at FF" \
    [dict get $insertion slow] [dict get $insertion fast]]

  # registers by root
  proc root_of {pin} {
    global roots root_cache
    set net [[sta::sta_to_db_pin $pin] getNet]
    set seen {}
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      if {[dict exists $root_cache [$net getName]]} {
        set root [dict get $root_cache [$net getName]]
        break
      }
      lappend seen [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return {}
      }
      set inst [$driver getInst]
      if {[dict exists $roots [$inst getName]]} {
        set root [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} {
        return {}
      }
      set net [$input getNet]
    }
    if {![info exists root]} {
      return {}
    }
    foreach name $seen {
      dict set root_cache $name $root
    }
    return $root
  }

  set root_cache {}
  set by_root {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "pbm_bank" || [string match ICG* $cell]} {
      continue
    }
    set root [root_of $pin]
    if {$root eq {}} {
      error "tree_table: no root of the top's registers above [get_full_name $pin]"
    }
    dict lappend by_root $root [list [lindex [arrival [get_full_name $pin] slow] 1] [lindex [arrival [get_full_name $pin] fast] 1]]
  }

  lappend lines ""
  lappend lines "Top registers by root, late arrivals (ps from the core_clk port)"
  lappend lines [format "%-32s %9s %23s %23s  %s" root registers "ss min/mean/max" "ff min/mean/max" "pad nets read without their wire"]
  set all {slow {} fast {}}
  foreach name [lsort [dict keys $roots]] {
    if {![dict exists $by_root $name]} {
      error "tree_table: no registers below $name"
    }
    set values [dict get $by_root $name]
    set text [format "%-32s %9d" $name [llength $values]]
    foreach scene {slow fast} index {0 1} {
      set column [lmap value $values { lindex $value $index }]
      dict set all $scene [concat [dict get $all $scene] $column]
      append text [format " %7.1f/%7.1f/%7.1f" [tcl::mathfunc::min {*}$column] \
        [expr {[tcl::mathop::+ {*}$column] / [llength $column]}] [tcl::mathfunc::max {*}$column]]
    }
    lassign [dict get $roots $name] inst pads
    set faults [lmap pad $pads {
      set net [[$pad findITerm Y] getNet]
      expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
    }]
    append text "  [expr {[llength $faults] ? "[llength $faults] (named like a cell)" : "none"}]"
    lappend lines $text
  }
  foreach scene {slow fast} {
    set column [dict get $all $scene]
    lappend lines [format "all top registers at %s: %d, %.1f to %.1f ps, mean %.1f" $scene [llength $column] \
      [tcl::mathfunc::min {*}$column] [tcl::mathfunc::max {*}$column] [expr {[tcl::mathop::+ {*}$column] / [llength $column]}]]
  }
}

# A net of the tree in two parts is reported, not a stop, so that a database
# with that fault still gets its table. Its figures are marked above.
if {[dict size $net_faults]} {
  lappend lines ""
  lappend lines "Faults: [dict size $net_faults] tree nets ([join [lsort -dictionary [dict keys $net_faults]] {, }])"
}

set report $::env(TABLE_OUT)
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts "tree_table: [llength $tree_nets] tree nets, [llength $banks] taps, [dict size $roots] roots of the top's registers, [dict size $split_nets] nets in more than one part; $report"
