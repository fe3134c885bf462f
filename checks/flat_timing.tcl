# Flat timing of pbm_top with all eight banks, one corner and one mode per session.
#
# The top netlist is linked with the bank netlist and annotated with the top's
# SPEF and the bank's SPEF once for every instance. Setup and hold are reported,
# and the clock arrival at every register and the timing at every bank pin are
# written out for clock_tree.py and budgets.py.

proc fail {message} {
  puts "FAIL: flat timing: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Tcl output of an STA command as a string, so that its figures can be checked.
proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# A property in ps, or "" where the pin has no timing.
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.1f $value]
}

proc late {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {max($a, $b)}]
}

proc early {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {min($a, $b)}]
}

# Any error of the tool ends the run as a failure.
if {[catch {
  set corner [setting CHECK_CORNER]
  set mode [setting SIGNOFF_MODE]
  set report [setting CHECK_REPORT]
  set top_netlist [need_file [setting CHECK_TOP_NETLIST]]
  set bank_netlist [need_file [setting CHECK_BANK_NETLIST]]
  set top_sdc [need_file [setting CHECK_TOP_SDC]]
  set threads [setting THREADS 2]
  set no_parasitics [expr {[setting CHECK_NO_PARASITICS 0] eq "1"}]
  set kit_corner [dict get {slow SS fast FF} $corner]
  set out_dir [file dirname $report]
  file mkdir $out_dir

  # Without parasitics the run only serves development, and its result never passes.
  if {$no_parasitics} {
    set parasitics none
  } else {
    set top_spef [need_file [setting CHECK_TOP_SPEF]]
    set bank_spef [need_file [setting CHECK_BANK_SPEF]]
    set parasitics spef
  }

  sta::set_thread_count $threads
  source $::env(FLOW_DIR)/scripts/kit.tcl

  # libraries
  # One corner per session, so the kit's SRAM views are read as they are and need no renamed copy.
  # The cells (ps, fF) come first because the first library sets the units.
  foreach lib [kit_libs $kit_corner {L R SL}] {
    read_liberty [need_file $lib]
  }
  foreach lib [kit_sram_libs] {
    read_liberty [need_file $lib]
  }

  # netlists
  read_verilog $bank_netlist
  read_verilog $top_netlist
  if {![link_design pbm_top]} {
    fail "pbm_top did not link"
  }
  set banks {}
  foreach n {0 1 2 3 4 5 6 7} {
    set inst [get_cells -quiet u_bank$n]
    if {![llength $inst] || [get_property $inst ref_name] ne "pbm_bank"} {
      fail "u_bank$n is not an instance of pbm_bank"
    }
    lappend banks u_bank$n
  }

  # parasitics
  if {$parasitics eq "spef"} {
    read_spef $top_spef
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
  }

  # constraints
  # The final netlists hold a built tree, so the SDC propagates the clocks.
  set clock_tree_built 1
  read_sdc $top_sdc
  if {![info exists ::core_ref]} {
    fail "$top_sdc did not set core_ref"
  }

  # In shift the SDC holds scan_en high, and OpenSTA then drops the clock gates'
  # CLK to GCLK arc (SE constant), which leaves every gated flop without a clock.
  # We hold the scan flops' SE pins instead, so the gates still pass the clock.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    if {[llength $scan_pins] == 0} {
      fail "shift: no scan flop SE pins found"
    }
    set_case_analysis 1 $scan_pins
  }

  # annotation
  # A driver whose net has no load is left out of the SPEF and does no harm.
  set annotation ""
  if {$parasitics eq "spef"} {
    set annotation [capture {report_parasitic_annotation -report_unannotated}]
  }
  set unannotated {}
  set unloaded {}
  set partial 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
      set partial 0
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
      set partial 1
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        fail "unparsed annotation line: $line"
      }
      set net [get_nets -quiet -of_objects $pin]
      set loaded [llength [get_ports -quiet -of_objects $net]]
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
          set loaded 1
        }
      }
      if {$loaded || $partial} {
        lappend unannotated $name
      } else {
        lappend unloaded $name
      }
    } elseif {[string trim $line] ne ""} {
      fail "unparsed annotation line: $line"
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 9]"
  }

  # slack
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
    if {![string is double -strict $value]} {
      fail "no slack figure ($value)"
    }
  }

  set stream [open $report w]
  puts $stream "flat timing of pbm_top, corner $corner, mode $mode, parasitics $parasitics"
  puts $stream "top netlist $top_netlist"
  puts $stream "bank netlist $bank_netlist"
  if {$parasitics eq "spef"} {
    puts $stream "top spef $top_spef"
    puts $stream "bank spef $bank_spef (read for [join $banks {, }])"
  }
  puts $stream "sdc $top_sdc, core_clk reference pin [get_full_name [lindex $::core_ref end]]"
  puts $stream [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
  puts $stream [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
  puts $stream "drivers without parasitics: [llength $unannotated], and [llength $unloaded] more with no load"
  close $stream
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

  # clock arrivals
  # Every register clock pin, by the edge that triggers it, with the time of that
  # edge taken off. SRAM clock pins are kept apart as macros and clock gates are left out.
  set arrivals [open $out_dir/clock_arrivals.tsv w]
  puts $arrivals "# corner $corner mode $mode parasitics $parasitics"
  puts $arrivals "clock\tlevel\tkind\tpin\tedge\tearly_ps\tlate_ps"
  set counted 0
  set unclocked {}
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set waveform [lmap edge {rise fall} { sta::time_sta_ui [$clock time $edge] }]
    foreach edge {rise fall} edge_time $waveform {
      foreach type {edge_triggered level_sensitive} {
        foreach pin [all_registers -clock_pins -${edge}_clock $name -$type] {
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          if {[string match ICG* $master]} {
            continue
          }
          if {[string match fakeram* $master]} {
            set kind macro
          } elseif {$type eq "edge_triggered"} {
            set kind flop
          } else {
            set kind latch
          }
          set path [get_full_name $pin]
          set level top
          regexp {^(u_bank\d)/} $path -> level
          set early_time [pin_time $pin arrival_min_$edge]
          set late_time [pin_time $pin arrival_max_$edge]
          # A register that the clock does not reach is written without times and fails the run.
          if {$early_time eq "" || $late_time eq ""} {
            lappend unclocked $path
            puts $arrivals [join [list $name $level $kind $path $edge - -] \t]
            continue
          }
          puts $arrivals [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $name $level $kind $path $edge \
            [expr {$early_time - $edge_time}] [expr {$late_time - $edge_time}]]
          incr counted
        }
      }
    }

    # Taps are read at the first cells inside each bank on the clock's net, which
    # adds the bank's own port wire, the same in every position.
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach bank $banks {
      set net [get_nets -quiet $bank/$port]
      if {![llength $net]} {
        continue
      }
      set early_time ""
      set late_time ""
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
          continue
        }
        set early_time [early $early_time [pin_time $pin arrival_min_rise]]
        set late_time [early $late_time [pin_time $pin arrival_max_rise]]
      }
      if {$late_time eq ""} {
        fail "no $name arrival inside $bank/$port"
      }
      puts $arrivals [format "%s\t%s\ttap\t%s/%s\trise\t%.1f\t%.1f" $name $bank $bank $port \
        [expr {$early_time - [lindex $waveform 0]}] [expr {$late_time - [lindex $waveform 0]}]]
    }
  }
  close $arrivals
  if {!$counted} {
    fail "no register clock pins"
  }

  # bank pins
  # Inputs are read at the loads of the pin's net inside the bank and outputs at
  # its driver there. Required times come from arrival and slack on each edge,
  # arrival plus slack for setup and arrival less slack for hold.
  # A pin that case analysis or a tie cell holds is marked with its value, and
  # an output that nothing loads outside the bank is marked open.
  set ports [open $out_dir/bank_ports.tsv w]
  puts $ports "# corner $corner mode $mode parasitics $parasitics"
  puts $ports "# required_min arrival_less_slack"
  puts $ports "# [join [lmap clock [get_clocks *] { format "period_%s %.1f" [get_full_name $clock] [get_property $clock period] }]]"
  puts $ports "instance\tport\tdirection\tstate\tarrival_min_ps\tarrival_max_ps\trequired_min_ps\trequired_max_ps"
  foreach bank $banks {
    foreach hier_pin [get_pins $bank/*] {
      set port [get_property $hier_pin name]
      set direction [get_property $hier_pin direction]
      if {[get_property [get_nets -quiet $bank/$port] full_name] eq ""} {
        fail "no net inside $bank for $port"
      }
      set want [dict get {input input output output} $direction]
      set values [dict create arrival_min "" arrival_max "" required_min "" required_max ""]
      set state -
      if {$direction eq "output"} {
        set state open
        foreach outer_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $hier_pin]] {
          if {$outer_pin ne $hier_pin && [get_property $outer_pin direction] eq "input"} {
            set state -
          }
        }
        foreach outer_port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $hier_pin]] {
          set state -
        }
      }
      foreach pin [get_pins -of_objects [get_nets $bank/$port]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $want} {
          continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          set state [sta::pin_sim_logic_value $pin]
        }
        foreach edge {rise fall} {
          set arrival_min [pin_time $pin arrival_min_$edge]
          set arrival_max [pin_time $pin arrival_max_$edge]
          set slack_min [pin_time $pin slack_min_$edge]
          set slack_max [pin_time $pin slack_max_$edge]
          dict set values arrival_min [early [dict get $values arrival_min] $arrival_min]
          dict set values arrival_max [late [dict get $values arrival_max] $arrival_max]
          if {$arrival_min ne "" && $slack_min ne ""} {
            dict set values required_min [late [dict get $values required_min] [expr {$arrival_min - $slack_min}]]
          }
          if {$arrival_max ne "" && $slack_max ne ""} {
            dict set values required_max [early [dict get $values required_max] [expr {$arrival_max + $slack_max}]]
          }
        }
      }
      set row [list $bank $port $direction $state]
      dict for {key value} $values {
        lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
      }
      puts $ports [join $row \t]
    }
  }
  close $ports
} message]} {
  fail $message
}

# verdict
set figures [format "setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
set misses {}
if {$parasitics eq "none"} {
  lappend misses "no parasitics: not a sign-off result"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend misses "negative slack"
}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] registers have no clock arrival, first [lindex $unclocked 0]"
}
if {[llength $misses]} {
  set verdict "FAIL: flat timing $corner $mode: [join $misses {, }] ($figures)"
} else {
  set verdict "PASS: flat timing $corner $mode: $figures"
}
set stream [open $report a]
puts $stream "\nregisters without clock arrival: [llength $unclocked]"
foreach path [lrange $unclocked 0 99] {
  puts $stream "  $path"
}
puts $stream "\n$verdict"
close $stream
puts $verdict
exit [expr {[llength $misses] ? 1 : 0}]
