# Delay buffers after clock gates whose port registers arrive early

# Sign-off holds every register on a port path within 5% of the clock period
# of the mean clock arrival at all registers, at every corner. On
# top_r18_route's first final the output registers behind
# u_egress/u_output_gate came at 431.4 to 438.2 ps at SS against a mean of
# 486.1 ps, up to 54.7 ps early against a limit of 51.2 ps. Their gate stands
# beside the egress block's pins and drives its own subtree, so a buffer
# after the gate delays those registers alone.
#
# port_register_pins finds the clock pins of the registers that take a data
# input port or drive a data output port (clock, reset and scan ports aside).
# delay_early_gates groups those pins by the clock gate above them, through
# buffers and inverters, and puts buffers after each gate whose earliest port
# register is more than the trigger before the mean, one at a time while that
# stays so and the gate's latest port register stays within the trigger
# after the mean, at most three per gate. Arrivals are the timer's at the
# slow corner, on whatever parasitics are loaded; a new net has none until
# the next estimate. It returns the new buffers.

proc port_register_pins {clock register_pins} {
  set clocked [dict create]
  foreach pin $register_pins {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $skip $name] < 0 && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set found [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -corner slow -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {[dict exists $clocked $cell]} {
      dict set found $cell [dict get $clocked $cell]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -corner slow -group_path_count 1000000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $clocked $cell]} {
      dict set found $cell [dict get $clocked $cell]
    }
  }
  return [dict values $found]
}

# The clock gate above a clock net, through buffers and inverters, or NULL.
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] ||
        !([string match BUF* $master] || [string match INV* $master])} {
      return NULL
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net $input
  }
  return NULL
}

proc pin_arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

proc delay_early_gates {register_pins port_pins trigger_ps master prefix report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sum 0.0
  foreach pin $register_pins {
    set sum [expr {$sum + [pin_arrival_ps $pin]}]
  }
  set mean [expr {$sum / [llength $register_pins]}]

  set groups [dict create]
  foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "clock_ports: no clock net at [get_full_name $pin]"
    }
    set gate [clock_gate_above [$iterm getNet]]
    if {$gate ne "NULL"} {
      dict lappend groups [$gate getName] $pin
    }
  }

  set number 0
  while {[$block findInst ${prefix}_$number] ne "NULL"} {
    incr number
  }
  set buffers {}
  set text [format "clock_ports: %d port registers, mean clock arrival %.1f ps at SS over %d registers, trigger %.1f ps" \
    [llength $port_pins] $mean [llength $register_pins] $trigger_ps]
  puts $text
  lappend lines $text
  dict for {name pins} $groups {
    set gate [$block findInst $name]
    set added 0
    while 1 {
      set arrivals [lsort -real [lmap pin $pins { pin_arrival_ps $pin }]]
      set low [lindex $arrivals 0]
      set high [lindex $arrivals end]
      set text [format "clock_ports: %s, %d port registers at %.1f to %.1f ps, %d buffers" $name [llength $pins] $low $high $added]
      if {$added > 0 || $mean - $low > $trigger_ps} {
        puts $text
        lappend lines $text
      }
      if {$mean - $low <= $trigger_ps || $high - $mean >= $trigger_ps || $added == 3} {
        break
      }
      set output NULL
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output $iterm
        }
      }
      if {$output eq "NULL"} {
        break
      }
      set net [$output getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$number]
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block ${prefix}_net$number]
      $delayed setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
          $iterm disconnect
          $iterm connect $delayed
        }
      }
      foreach bterm [$net getBTerms] {
        error "clock_ports: $name drives port [$bterm getName]"
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      # the buffer becomes the gate whose output the next one follows
      set gate $buffer
      lappend buffers $buffer
      incr number
      incr added
    }
  }
  set file [open $report a]
  puts $file [join $lines "\n"]
  close $file
  return $buffers
}
