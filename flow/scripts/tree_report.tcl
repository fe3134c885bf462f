source $::env(FLOW_DIR)/scripts/load.tcl

# One corner per session (CORNERS), as for the views.
if {[llength $flow_corners] != 1} {
  error "tree: CORNERS must name one corner, not '$flow_corners'"
}
set corner [lindex $flow_corners 0]
set tag [dict get {slow ss typical tt fast ff} $corner]
set report $out_dir/reports/6_clock_tree_$tag.rpt
file mkdir [file dirname $report]

read_db $::env(IN_ODB)
set_flow_rc
set ::clock_tree_built 1
read_flow_sdc
read_spef $::env(SPEF)
set block [ord::get_db_block]

# nets below each clock gate
# The walk follows buffers and inverters from a gate's output, so every register
# behind a gate counts as gated and every other register as free.
proc nets_below {net} {
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach sink [[lindex $nets $i] getITerms] {
      if {![$sink isInputSignal] || ![regexp {^(BUF|INV)} [[[$sink getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$sink getInst] getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

set gate_of [dict create]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend gates [$inst getName]
  foreach below [nets_below $net] {
    dict set gate_of [$below getName] [$inst getName]
  }
}

# late arrivals at every clock pin of core_clk
set free {}
set gated {}
set by_gate [dict create]
set srams {}
set unclocked {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    lappend unclocked $name
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[string match fakeram* $ref]} {
    lappend srams [list $name $arrival]
  } elseif {$net ne "NULL" && [dict exists $gate_of [$net getName]]} {
    lappend gated $arrival
    dict lappend by_gate [dict get $gate_of [$net getName]] $arrival
  } else {
    lappend free $arrival
  }
}
if {[llength $unclocked] > 0} {
  error "tree: [llength $unclocked] core_clk pins without an arrival, first [lindex $unclocked 0]"
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {[llength $free] == 0 || [llength $gated] == 0 || [llength $srams] != $macros} {
  error "tree: free registers [llength $free], gated [llength $gated], SRAM clock pins [llength $srams] of $macros SRAMs on core_clk"
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

set registers [concat $free $gated]
lassign [spread $registers] low mean high
set sram_arrivals [lmap item $srams { lindex $item 1 }]
lassign [spread $sram_arrivals] sram_low sram_mean sram_high

set lines {}
lappend lines "core_clk tree of $design at $corner ($tag), late rise arrivals from the core_clk pin on [file tail $::env(SPEF)] (ps)"
lappend lines ""
lappend lines "| sinks | count | min | mean | max |"
lappend lines "|---|---|---|---|---|"
lappend lines [format "| all registers | %d | %.1f | %.1f | %.1f |" [llength $registers] $low $mean $high]
lappend lines [format "| free registers | %d | %.1f | %.1f | %.1f |" [llength $free] {*}[spread $free]]
lappend lines [format "| gated registers | %d | %.1f | %.1f | %.1f |" [llength $gated] {*}[spread $gated]]
foreach gate [lsort $gates] {
  if {[dict exists $by_gate $gate]} {
    set values [dict get $by_gate $gate]
    lappend lines [format "| behind %s | %d | %.1f | %.1f | %.1f |" $gate [llength $values] {*}[spread $values]]
  }
}
lappend lines [format "| SRAM clock pins | %d | %.1f | %.1f | %.1f |" [llength $srams] $sram_low $sram_mean $sram_high]
lappend lines ""
lappend lines "| SRAM clock pin | arrival | against register mean | against nearest register extreme |"
lappend lines "|---|---|---|---|"
foreach item [lsort -index 0 $srams] {
  lassign $item name arrival
  set outside 0.0
  if {$arrival > $high} {
    set outside [expr {$arrival - $high}]
  } elseif {$arrival < $low} {
    set outside [expr {$arrival - $low}]
  }
  lappend lines [format "| %s | %.1f | %+.1f | %+.1f |" $name $arrival [expr {$arrival - $mean}] $outside]
}
lappend lines ""
lappend lines [format "tree %s: insertion to registers %.1f to %.1f (mean %.1f), register skew %.1f, gated minus free mean %+.1f, SRAM clock pins %.1f to %.1f (%+.1f to %+.1f against the register mean)" \
  $tag $low $high $mean [expr {$high - $low}] [expr {[lindex [spread $gated] 1] - [lindex [spread $free] 1]}] \
  $sram_low $sram_high [expr {$sram_low - $mean}] [expr {$sram_high - $mean}]]

set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [lindex $lines end]
