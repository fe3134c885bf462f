# Known timing risks of pbm_top with all eight banks, flat, one corner and one mode per session.

proc fail {message} {
  puts "FAIL: risks: $message"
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

proc ps {seconds} {
  set value [sta::time_sta_ui $seconds]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "unparsed time $seconds"
  }
  return $value
}

# A pin property in ps, or "" where the pin has no timing.
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc early {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {min($a, $b)}]
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

proc out {text} {
  puts $::report_stream $text
  puts $text
}

# Columns are as wide as their widest cell, the first one left-aligned.
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  foreach row [linsert $rows 0 $header] {
    set line ""
    set index 0
    foreach cell $row width $widths {
      if {$index == 0} {
        append line [format "%-*s" $width $cell]
      } else {
        append line [format "  %*s" $width $cell]
      }
      incr index
    }
    out [string trimright $line]
  }
}

# Worst paths of one search as dicts, worst first. Every figure is copied out
# before anything else is asked of the timer, because the next timing query
# frees the path ends of a filtered search and reading one then crashes OpenSTA.
proc search {label min_max args} {
  set found {}
  foreach end [find_timing_paths -path_delay $min_max -sort_by_slack {*}$args] {
    if {[$end is_unconstrained]} {
      continue
    }
    set row [dict create label $label]
    dict set row slack [get_property $end slack]
    dict set row start [get_full_name [get_property $end startpoint]]
    dict set row end [get_full_name [get_property $end endpoint]]
    dict set row arrival [ps [$end data_arrival_time]]
    dict set row required [ps [$end data_required_time]]
    dict set row margin [ps [$end margin]]
    dict set row capture [ps [$end target_clk_delay]]
    dict set row path_delay [$end is_path_delay]
    dict set row end_clock [get_name [get_property $end endpoint_clock]]
    set tag [[$end path] tag]
    if {![regexp {^\d+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
      error "$label: unparsed path tag $tag"
    }
    dict set row start_clock $clock
    dict set row start_edge [dict get {^ rise v fall} $mark]
    # net delays, all and those with a pin in the top level
    set wire 0.0
    set wire_top 0.0
    set previous ""
    set previous_level ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set level [bank_of [get_full_name $pin]]
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $previous}]
        if {$level eq "top" || $previous_level eq "top"} {
          set wire_top [expr {$wire_top + $arrival - $previous}]
        }
      }
      set previous $arrival
      set previous_level $level
    }
    dict set row wire $wire
    dict set row wire_top $wire_top
    foreach key {slack arrival required capture wire wire_top} {
      if {![string is double -strict [dict get $row $key]]} {
        error "$label: unparsed $key [dict get $row $key]"
      }
    }
    lappend found $row
  }
  return [lsort -command compare_slack $found]
}

proc compare_slack {a b} {
  return [expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}]
}

# The worst path of a search that must find one.
proc worst {label min_max args} {
  set found [search $label $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $found]} {
    error "$label: no path found"
  }
  return [lindex $found 0]
}

# Clock arrival at the register that launches a path, early for hold and late
# for setup, less the time of the launching edge. Empty for a port.
proc launch_clock {row side} {
  set pin [get_pins -quiet [dict get $row start]]
  if {![llength $pin]} {
    return ""
  }
  set edge [dict get $row start_edge]
  set clock [get_clocks [dict get $row start_clock]]
  set edge_time [sta::time_sta_ui [$clock time $edge]]
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      set arrival [pin_time $other arrival_${side}_$edge]
      if {$arrival eq ""} {
        error "no clock arrival at [get_full_name $other]"
      }
      return [expr {$arrival - $edge_time}]
    }
  }
  return ""
}

proc bank_of {name} {
  if {[regexp {^(u_bank\d)/} $name -> bank]} {
    return $bank
  }
  return top
}

proc note {slack} {
  return [expr {$slack < 0 ? "MISS" : ""}]
}

# Any error of the tool ends the run as a failure.
if {[catch {
  set corner [setting CHECK_CORNER]
  set mode [setting SIGNOFF_MODE]
  set report [setting CHECK_REPORT]
  set run [setting CHECK_RUN "not named"]
  set top_netlist [need_file [setting CHECK_TOP_NETLIST]]
  set bank_netlist [need_file [setting CHECK_BANK_NETLIST]]
  set top_sdc [need_file [setting CHECK_TOP_SDC]]
  set top_spef [need_file [setting CHECK_TOP_SPEF]]
  set bank_spef [need_file [setting CHECK_BANK_SPEF]]
  set threads [setting THREADS 2]
  if {![dict exists {slow SS fast FF} $corner]} {
    fail "unknown corner $corner"
  }
  if {$mode ni {func shift}} {
    fail "unknown mode $mode"
  }
  set kit_corner [dict get {slow SS fast FF} $corner]
  file mkdir [file dirname $report]

  sta::set_thread_count $threads
  source $::env(FLOW_DIR)/scripts/kit.tcl

  # libraries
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
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }

  # constraints
  set clock_tree_built 1
  read_sdc $top_sdc
  if {$mode eq "shift"} {
    # As in the flat timing run: the clock gates would drop the clock with
    # scan_en held high, so the scan flops' SE pins are held instead.
    unset_case_analysis [get_ports scan_en]
    set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    if {[llength $scan_pins] == 0} {
      fail "shift: no scan flop SE pins found"
    }
    set_case_analysis 1 $scan_pins
  }

  # annotation
  # A driver whose net has no load is left out of the SPEF and does no harm.
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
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
      # A pin on no net reads back as NULL.
      set net [get_nets -quiet -of_objects $pin]
      set loaded 0
      if {$net ne "NULL" && [llength $net]} {
        set loaded [llength [get_ports -quiet -of_objects $net]]
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property $other direction] eq "input"} {
            set loaded 1
          }
        }
      }
      if {$loaded || $partial} {
        lappend unannotated $name
      }
    } elseif {[string trim $line] ne ""} {
      fail "unparsed annotation line: $line"
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 9]"
  }

  set report_stream [open $report w]
  out "timing risks of pbm_top, corner $corner ($kit_corner), mode $mode, run $run"
  out "top netlist $top_netlist"
  out "bank netlist $bank_netlist"
  out "top spef $top_spef"
  out "bank spef $bank_spef (read for [join $banks {, }])"
  out "sdc $top_sdc"
  out "All times are in ps, with the SDC's 5% derates. Clock arrivals are less the time of their edge."

  # clock taps
  # Read at the first cells inside each bank on the clock's net, as the flat
  # timing run reads them.
  set taps [dict create]
  set tap_rows {}
  foreach bank $banks {
    set row [list $bank]
    foreach clock {core_clk ring_clk} {
      set net [get_nets -quiet $bank/$clock]
      if {![llength $net]} {
        fail "no net $bank/$clock"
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
        fail "no $clock arrival inside $bank"
      }
      dict set taps $bank $clock early $early_time
      dict set taps $bank $clock late $late_time
      lappend row [figure $early_time] [figure $late_time]
    }
    lappend tap_rows $row
  }
  out "\nClock taps"
  table {bank core_clk_early core_clk_late ring_clk_early ring_clk_late} $tap_rows

  # top registers and their timing checks
  set top_registers {}
  set top_checks {}
  foreach cell [all_registers -cells] {
    if {![string match u_bank* [get_full_name $cell]]} {
      lappend top_registers $cell
    }
  }
  foreach pin [all_registers -data_pins] {
    if {![string match u_bank* [get_full_name $pin]]} {
      lappend top_checks $pin
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] {
    lappend top_checks $pin
  }
  if {![llength $top_registers] || ![llength $top_checks]} {
    fail "no registers in the top"
  }

  # neighbours in the floorplan
  set neighbours [dict create]
  foreach line {{0 1 2} {3 4 5} {6 7}} {
    foreach a [lrange $line 0 end-1] b [lrange $line 1 end] {
      dict lappend neighbours "u_bank$a u_bank$b" row
    }
  }
  foreach line {{0 3 6} {1 4 7} {2 5}} {
    foreach a [lrange $line 0 end-1] b [lrange $line 1 end] {
      dict lappend neighbours "u_bank$a u_bank$b" column
    }
  }
  foreach a {0 1 2 3 4 5 6} {
    dict lappend neighbours "u_bank$a u_bank[expr {$a + 1}]" ring
  }
  foreach k {0 1 2 3} {
    dict lappend neighbours "u_bank[expr {2 * $k}] u_bank[expr {2 * $k + 1}]" scan
  }

  set misses 0
  set sections {}

  # 1. hold at neighbouring taps
  # Moving one tap shifts every register of its bank by the same amount, so a
  # tap difference enters a hold check between two banks once, as the capture
  # tap's late arrival less the launch tap's early one, each derated as the
  # check derates it. The hop fails at the present difference plus its slack.
  if {$mode eq "func"} {
    set section_misses 0
    set bank_rows {}
    set top_worst [dict create]
    set found {}
    foreach bank $banks {
      set outputs [get_pins -filter "direction == output" $bank/*]
      set inputs [get_pins -filter "direction == input" $bank/*]
      lappend found [list $bank to_top [worst "$bank to top" min -through $outputs -to $top_checks]]
      lappend found [list $bank from_top [worst "top to $bank" min -from $top_registers -through $inputs]]
    }
    foreach item $found {
      lassign $item bank direction row
      set slack [dict get $row slack]
      set launch [launch_clock $row min]
      set capture [dict get $row capture]
      set clock [dict get $row [expr {$direction eq "to_top" ? "start_clock" : "end_clock"}]]
      # The bank launches to the top on its early tap and captures from it on its late one.
      if {$direction eq "to_top"} {
        set tap [dict get $taps $bank $clock early]
        set tap_at_zero [expr {$tap - $slack}]
      } else {
        set tap [dict get $taps $bank $clock late]
        set tap_at_zero [expr {$tap + $slack}]
      }
      set skew ""
      set skew_at_zero ""
      if {$launch ne ""} {
        set skew [expr {$capture - $launch}]
        set skew_at_zero [expr {$skew + $slack}]
      }
      if {![dict exists $top_worst $bank] || $slack < [dict get $top_worst $bank]} {
        dict set top_worst $bank $slack
      }
      if {$slack < 0} {
        incr section_misses
      }
      lappend bank_rows [list $bank $direction $clock [figure $slack] [figure $launch] [figure $capture] \
        [figure $skew] [figure $skew_at_zero] [figure $tap] [figure $tap_at_zero] [note $slack] \
        "[dict get $row start] -> [dict get $row end]"]
    }
    out "\n1a. Hold between each bank and the top, corner $corner"
    out "launch (early) and capture (late) are the register clocks of the worst path and skew is capture less launch."
    out "tap is the bank's tap as the path sees it, early for to_top and late for from_top, and the tap may move"
    out "to tap_at_zero before the slack reaches 0."
    table {bank direction clock slack launch capture skew skew_at_zero tap tap_at_zero note path} $bank_rows

    set ring_rows {}
    set ring_hops [dict create]
    set nodes [linsert $banks 0 node0]
    set found {}
    foreach from [lrange $nodes 0 end-1] to [lrange $nodes 1 end] {
      if {$from eq "node0"} {
        set launch_args [list -from [get_cells {u_regs/u_node/out_*}]]
      } else {
        set launch_args [list -through [get_pins $from/ring_out_*]]
      }
      lappend found [list $from $to [worst "ring $from to $to" min {*}$launch_args -through [get_pins $to/ring_in_*]]]
    }
    foreach item $found {
      lassign $item from to row
      set slack [dict get $row slack]
      set launch [launch_clock $row min]
      set capture [dict get $row capture]
      set skew [expr {$capture - $launch}]
      set launch_tap ""
      set tap_difference ""
      set tap_at_zero ""
      if {$from ne "node0"} {
        set launch_tap [dict get $taps $from ring_clk early]
        set tap_difference [expr {[dict get $taps $to ring_clk late] - $launch_tap}]
        set tap_at_zero [expr {$tap_difference + $slack}]
        dict set ring_hops "$from $to" [list $slack $tap_difference $tap_at_zero]
      }
      if {$slack < 0} {
        incr section_misses
      }
      lappend ring_rows [list "$from -> $to" [figure $slack] [figure $launch] [figure $capture] [figure [expr {$skew + $slack}]] \
        [figure $launch_tap] [figure [dict get $taps $to ring_clk late]] [figure $tap_difference] [figure $tap_at_zero] [note $slack] \
        "[dict get $row start] -> [dict get $row end]"]
    }
    out "\n1b. Hold on the ring hops (ring_clk), corner $corner"
    out "tap_difference is the capture bank's late ring_clk tap less the launch bank's early one, and the hop fails at tap_at_zero."
    out "Node 0 is in the top, so its hop is given by register clocks alone (skew_at_zero is capture less launch at zero slack)."
    table {hop slack launch capture skew_at_zero launch_tap capture_tap tap_difference tap_at_zero note path} $ring_rows

    # pairs
    set pair_rows {}
    dict for {pair relations} $neighbours {
      lassign $pair a b
      set hop {- - -}
      if {[dict exists $ring_hops $pair]} {
        set hop [lmap value [dict get $ring_hops $pair] { figure $value }]
      }
      set worst_slack [expr {min([dict get $top_worst $a], [dict get $top_worst $b])}]
      if {[dict exists $ring_hops $pair]} {
        set worst_slack [expr {min($worst_slack, [lindex [dict get $ring_hops $pair] 0])}]
      }
      lappend pair_rows [list "$a $b" [join $relations ,] \
        [figure [expr {[dict get $taps $b core_clk late] - [dict get $taps $a core_clk late]}]] \
        [figure [expr {[dict get $taps $b ring_clk late] - [dict get $taps $a ring_clk late]}]] \
        {*}$hop [figure [dict get $top_worst $a]] [figure [dict get $top_worst $b]] [figure $worst_slack] [note $worst_slack]]
    }
    out "\n1d. Neighbouring banks, corner $corner, mode func"
    out "Taps are B less A, late against late. Row and column neighbours share no path, so each bank's own margin"
    out "against the top (table 1a, its worst of both directions) is what limits its tap."
    table {pair relation core_tap_b_a ring_tap_b_a ring_hop_slack ring_tap_difference ring_tap_at_zero top_worst_a top_worst_b worst note} $pair_rows

    set worst_hold [tcl::mathfunc::min {*}[dict values $top_worst] {*}[lmap item $found { dict get [lindex $item 2] slack }]]
    set line "hold at neighbouring taps, $corner func: worst [figure $worst_hold] ps over the banks' top paths and the ring hops, $section_misses below zero"
    incr misses $section_misses
    out "\nSummary: $line"
    lappend sections $line
  } else {
    set section_misses 0
    set scan_rows {}
    set scan_hops [dict create]
    set found {}
    foreach k {0 1 2 3} {
      set even u_bank[expr {2 * $k}]
      set odd u_bank[expr {2 * $k + 1}]
      lappend found [list scan_lockup_$k $even [worst "scan lockup $k to $even" min -from [get_cells scan_lockup_$k] -through [get_pins $even/scan_in]]]
      lappend found [list $even $odd [worst "scan $even to $odd" min -through [get_pins $even/scan_out] -through [get_pins $odd/scan_in]]]
    }
    foreach item $found {
      lassign $item from to row
      set slack [dict get $row slack]
      set launch [launch_clock $row min]
      set capture [dict get $row capture]
      set skew [expr {$capture - $launch}]
      set launch_tap ""
      set tap_difference ""
      set tap_at_zero ""
      if {[string match u_bank* $from]} {
        set launch_tap [dict get $taps $from core_clk early]
        set tap_difference [expr {[dict get $taps $to core_clk late] - $launch_tap}]
        set tap_at_zero [expr {$tap_difference + $slack}]
        dict set scan_hops "$from $to" [list $slack $tap_difference $tap_at_zero]
      }
      if {$slack < 0} {
        incr section_misses
      }
      lappend scan_rows [list "$from -> $to" [figure $slack] [dict get $row start_edge] [figure $launch] [figure $capture] \
        [figure [expr {$skew + $slack}]] [figure $launch_tap] [figure [dict get $taps $to core_clk late]] [figure $tap_difference] \
        [figure $tap_at_zero] [note $slack] "[dict get $row start] -> [dict get $row end]"]
    }
    out "\n1c. Hold on the stitched scan hops (core_clk), corner $corner, mode shift"
    out "The lockup latches launch on the falling edge. tap_difference is the capture bank's late core_clk tap"
    out "less the launch bank's early one, and the hop fails at tap_at_zero. A hop from the top is given by register clocks alone."
    table {hop slack launch_edge launch capture skew_at_zero launch_tap capture_tap tap_difference tap_at_zero note path} $scan_rows

    set pair_rows {}
    dict for {pair relations} $neighbours {
      if {![dict exists $scan_hops $pair]} {
        continue
      }
      lassign $pair a b
      lassign [dict get $scan_hops $pair] slack tap_difference tap_at_zero
      lappend pair_rows [list "$a $b" [join $relations ,] [figure $slack] [figure $tap_difference] [figure $tap_at_zero] [note $slack]]
    }
    out "\n1d. Neighbouring banks with a scan hop, corner $corner, mode shift"
    out "The other pairs share no shift path, and their top paths are timed in func."
    table {pair relation scan_hop_slack core_tap_difference core_tap_at_zero note} $pair_rows

    set worst_hold [tcl::mathfunc::min {*}[lmap item $found { dict get [lindex $item 2] slack }]]
    set line "scan hops, $corner shift: worst hold [figure $worst_hold] ps over [llength $found] hops, $section_misses below zero"
    incr misses $section_misses
    out "\nSummary: $line"
    lappend sections $line
  }

  # 2 and 3. chase loop and bank distance
  # Setup at SS in func. Each cycle is searched between the registers that the
  # latency table names, per bank where the bank's own bit or pins differ.
  if {$corner eq "slow" && $mode eq "func"} {
    set link_register [get_cells {u_qm/u_lists/hub_pointer* u_qm/u_lists/hub_last* u_qm/u_lists/bypass_bank* u_qm/u_lists/hub_hit*}]
    set link_loads [get_cells {u_qm/u_lists/hub_pointer* u_qm/u_lists/hub_last* u_qm/u_lists/bypass_bank*}]
    set pick_register [get_cells {u_qm/pick_* u_qm/read_bank*}]
    set heads [get_cells {u_qm/u_lists/g_queue*head_store* u_qm/u_lists/g_queue*last_store* u_qm/u_lists/g_queue*u_head_gate* u_qm/u_lists/single*}]
    set merge_register [get_cells {u_egress/merge_data* u_egress/merge_desc*}]
    set register_counts {}
    foreach name {link_register link_loads pick_register heads merge_register} {
      set count [llength [set $name]]
      if {!$count} {
        fail "no cells found for the $name"
      }
      lappend register_counts "$name $count"
    }

    set cycles {pick command read_command sram_read link data}
    set chase [dict create]
    foreach bank $banks {
      set n [string index $bank end]
      set command [get_cells [list u_qm/rd_index* "u_qm/rd_valid\[$n\]*"]]
      set sram_pins {}
      foreach pin [get_pins -of_objects [get_cells $bank/*u_macro] -filter "direction == input"] {
        if {[regexp {/(addr_in\[\d+\]|ce_in|we_in)$} [get_full_name $pin]]} {
          lappend sram_pins $pin
        }
      }
      if {[llength $sram_pins] != 60} {
        fail "$bank: [llength $sram_pins] SRAM address and enable pins found, 60 expected"
      }
      dict set chase $bank pick [worst "$bank pick" max -from $link_register -to [get_cells "u_qm/read_bank\[$n\]*"]]
      dict set chase $bank command [worst "$bank command" max -from $pick_register -to $command]
      dict set chase $bank read_command [worst "$bank read command" max -from $command -to $sram_pins]
      dict set chase $bank sram_read [worst "$bank SRAM read" max -from [get_cells $bank/*u_macro] \
        -to [get_cells [list $bank/rd_link* $bank/rd_data* $bank/rd_desc*]]]
      dict set chase $bank link [worst "$bank link" max -from [get_cells $bank/rd_link*] -to $link_loads]
      dict set chase $bank data [worst "$bank data" max -from [get_cells [list $bank/rd_data* $bank/rd_desc*]] -to $merge_register]
    }
    set hub [dict create]
    dict set hub pick [worst "pick" max -from $link_register -to $pick_register]
    dict set hub command [worst "command" max -from $pick_register -to [get_cells {u_qm/rd_index* u_qm/rd_valid*}]]
    dict set hub head [worst "head load" max -from $link_register -to $heads]

    set chase_rows {}
    set cycle_worst [dict create]
    set section_misses 0
    dict for {bank rows} $chase {
      set row [list $bank]
      foreach cycle $cycles {
        set slack [dict get $rows $cycle slack]
        if {$slack < 0} {
          incr section_misses
        }
        lappend row [figure $slack]
        if {![dict exists $cycle_worst $cycle] || $slack < [lindex [dict get $cycle_worst $cycle] 0]} {
          dict set cycle_worst $cycle [list $slack $bank]
        }
      }
      lappend row -
      lappend chase_rows $row
    }
    lappend chase_rows [list hub [figure [dict get $hub pick slack]] [figure [dict get $hub command slack]] - - - - \
      [figure [dict get $hub head slack]]]
    out "\n2. Next-cell chase, setup slack of each cycle, corner slow, mode func"
    out "pick       edge 7 (2 of the next cell): link register (hub_pointer, hub_last, hub_hit, bypass_bank) to read_bank\[N\]"
    out "command    edge 3: pick register to the read command register (rd_index, rd_valid\[N\])"
    out "read_cmd   edge 4: read command register to the bank's SRAM addr_in, ce_in and we_in pins"
    out "sram_read  edge 5: the bank's SRAMs to its output register (rd_data, rd_link, rd_desc)"
    out "link       edge 6: output register rd_link to the link register (hub_pointer, hub_last, bypass_bank)"
    out "data       edge 6: output register rd_data and rd_desc to the merge register"
    out "head       edge 7: link register to the sub-list heads, their clock gates and single flags (the return)"
    out "The hub row gives the whole pick register, the whole command register and the heads."
    out "Cells found: [join $register_counts {, }]"
    table {bank pick command read_cmd sram_read link data head} $chase_rows
    set detail {}
    dict for {cycle item} $cycle_worst {
      lassign $item slack bank
      set row [dict get $chase $bank $cycle]
      lappend detail [list $cycle $bank [figure $slack] [note $slack] "[dict get $row start] -> [dict get $row end]"]
    }
    foreach cycle {pick command head} {
      set row [dict get $hub $cycle]
      if {[dict get $row slack] < 0} {
        incr section_misses
      }
      lappend detail [list $cycle hub [figure [dict get $row slack]] [note [dict get $row slack]] "[dict get $row start] -> [dict get $row end]"]
    }
    out "\nWorst path of each cycle"
    table {cycle bank slack note path} $detail
    set worst_cycle [lindex [lsort -real -index 1 [lmap {cycle item} $cycle_worst { list $cycle [lindex $item 0] [lindex $item 1] }]] 0]
    set line "chase loop, slow func: worst cycle [lindex $worst_cycle 0] at [lindex $worst_cycle 2], [figure [lindex $worst_cycle 1]] ps,\
      $section_misses of [expr {[llength $banks] * [llength $cycles] + 3}] figures below zero"
    incr misses $section_misses
    out "\nSummary: $line"
    lappend sections $line

    # 3. bank distance
    set distance_rows {}
    set wire_rank [dict create]
    foreach bank $banks {
      set row [list $bank]
      foreach cycle {read_command data} {
        set path [dict get $chase $bank $cycle]
        set launch [launch_clock $path max]
        set delay [expr {[dict get $path arrival] - $launch}]
        lappend row [figure [dict get $path slack]] [figure $delay] [figure [dict get $path wire]] [figure [dict get $path wire_top]] \
          [figure [expr {[dict get $path capture] - $launch}]]
        dict set wire_rank $cycle $bank [dict get $path wire_top]
      }
      lappend distance_rows $row
    }
    out "\n3. Egress latency against bank distance, corner slow, mode func"
    out "Edge 4 is the read command into the bank's SRAMs and edge 6 the read data into the merge register, on each"
    out "position's worst path. delay runs from the launching clock pin, wire is the net delay along the path and"
    out "wire_top the part on nets with a pin in the top, which is what changes with the position. skew is capture"
    out "less launch. The slack is the wire delay that a position can still take before the cycle is lost."
    table {bank e4_slack e4_delay e4_wire e4_wire_top e4_skew e6_slack e6_delay e6_wire e6_wire_top e6_skew} $distance_rows
    set parts {}
    foreach cycle {read_command data} edge {4 6} {
      set ranked [lsort -real -stride 2 -index 1 [dict get $wire_rank $cycle]]
      set near [lindex $ranked 0]
      set far [lindex $ranked end-1]
      lappend parts "edge $edge least top wire $near [figure [dict get $chase $near $cycle slack]] ps (wire_top [figure [dict get $wire_rank $cycle $near]]),\
        most $far [figure [dict get $chase $far $cycle slack]] ps (wire_top [figure [dict get $wire_rank $cycle $far]])"
    }
    set line "bank distance, slow func: [join $parts {; }]"
    out "\nSummary: $line"
    lappend sections $line
  }

  # 4. clock crossings
  # The SDC bounds both crossings with set_max_delay -ignore_clock_latency and
  # drops their hold checks. To measure the shortest paths we lift the hold
  # false paths and set a zero min delay in their place, last in the session,
  # so no other section sees the change.
  if {$mode eq "func"} {
    set found [dict create]
    foreach {from to} {ring_clk core_clk core_clk ring_clk} {
      set paths [search "$from to $to" max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $paths]} {
        fail "no path from $from to $to"
      }
      dict set found "$from $to" max $paths
    }
    foreach {from to} {ring_clk core_clk core_clk ring_clk} {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
      set_min_delay 0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    }
    foreach {from to} {ring_clk core_clk core_clk ring_clk} {
      set paths [search "$from to $to" min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1]
      if {![llength $paths]} {
        fail "no shortest path from $from to $to"
      }
      dict set found "$from $to" min $paths
    }

    set crossing_rows {}
    set parts {}
    dict for {pair sides} $found {
      lassign $pair from to
      set levels [dict create]
      foreach side {max min} {
        foreach path [dict get $sides $side] {
          if {![dict get $path path_delay]} {
            fail "$from to $to: [dict get $path end] is not bounded by a path delay"
          }
          foreach level [list all [bank_of [dict get $path end]]] {
            set arrival [dict get $path arrival]
            set key $level,$side
            if {![dict exists $levels $key] || ($side eq "max" && $arrival > [lindex [dict get $levels $key] 0]) ||
                ($side eq "min" && $arrival < [lindex [dict get $levels $key] 0])} {
              dict set levels $key [list $arrival $path]
            }
            dict incr levels $level,$side,count
          }
        }
      }
      set bounds [lsort -unique -real [lmap path [dict get $sides max] { format %.1f [expr {[dict get $path required] + [dict get $path margin]}] }]]
      if {[llength $bounds] != 1} {
        fail "$from to $to: the paths have several bounds ($bounds)"
      }
      set bound [lindex $bounds 0]
      foreach level [concat all top $banks] {
        if {![dict exists $levels $level,max]} {
          continue
        }
        lassign [dict get $levels $level,max] longest longest_path
        lassign [dict get $levels $level,min] shortest shortest_path
        lappend crossing_rows [list "$from -> $to" $level [dict get $levels $level,max,count] [figure $bound] \
          [figure $longest] [figure [expr {$bound - $longest}]] [figure $shortest] [dict get $longest_path end] [dict get $shortest_path end]]
      }
      lassign [dict get $levels all,max] longest
      lassign [dict get $levels all,min] shortest
      lappend parts "$from to $to bound [figure $bound], longest [figure $longest], shortest [figure $shortest]"
    }
    out "\n4. Crossings between ring_clk and core_clk, corner $corner"
    out "Delays run from the launching clock pin with clock latency ignored, as the bound counts them."
    out "The shortest paths are read with a zero set_min_delay in place of the SDC's hold false paths."
    table {crossing level endpoints bound longest left shortest longest_endpoint shortest_endpoint} $crossing_rows
    set line "crossings, $corner: [join $parts {; }]"
    out "\nSummary: $line"
    lappend sections $line
  }

  if {![llength $sections]} {
    fail "no section applies to corner $corner mode $mode"
  }
  set verdict "DONE: risks $corner $mode: $misses slack figures below zero, report $report"
  out "\n$verdict"
  close $report_stream
} message]} {
  fail $message
}
exit 0
