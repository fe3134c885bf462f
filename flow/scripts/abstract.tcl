source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set block [ord::get_db_block]

# The top routes M6 and M7 over the bank, so the abstract blocks only the layers that the bank uses.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
source $::env(FLOW_DIR)/scripts/outline_obs.tcl
cover_outline $out_dir/$design.lef

# budget views
# Until the bank has a timing model of its own, the top times its paths to the
# bank against the port budgets alone (ps, fF). The bank keeps 1,024 - 500 ps
# behind each hub port, so that is the setup at an input and the clock to
# output at an output, with the budgeted 5 fF load. The fast view has the
# budgets' minimum, so hold at the top sees outputs that change at the edge.
set budgets {
  core_reset {core_clk 524 20}
  wr_* {core_clk 524 20}
  lk_* {core_clk 524 20}
  rd_valid {core_clk 524 20}
  rd_index {core_clk 524 20}
  free_* {core_clk 524 20}
  rd_* {core_clk 524 0}
  offer_* {core_clk 524 0}
  scan_* {core_clk 724 20}
  ring_* {ring_clk 4000 0}
}

# ports, grouped into buses
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base $bit
  } else {
    dict set ports $name {}
  }
  dict set directions [regsub {\[\d+\]$} $name {}] [$bterm getIoType]
}

proc budget_of {name} {
  global budgets
  dict for {pattern budget} $budgets {
    if {[string match $pattern $name]} {
      return $budget
    }
  }
  error "bank port $name has no budget"
}

foreach corner {slow fast} {
  set lib [open $out_dir/${design}_$corner.lib w]
  puts $lib "library (${design}_budget_$corner) \{"
  puts $lib "  delay_model : table_lookup;"
  puts $lib "  time_unit : \"1ps\";"
  puts $lib "  voltage_unit : \"1V\";"
  puts $lib "  current_unit : \"1mA\";"
  puts $lib "  pulling_resistance_unit : \"1kohm\";"
  puts $lib "  leakage_power_unit : \"1nW\";"
  puts $lib "  capacitive_load_unit (1, ff);"
  set supply [dict get {slow 0.63 fast 0.77} $corner]
  set temperature [dict get {slow 100 fast 0} $corner]
  puts $lib "  nom_voltage : $supply;"
  puts $lib "  nom_temperature : $temperature;"
  puts $lib "  nom_process : 1;"
  puts $lib "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;"
  puts $lib "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;"
  puts $lib "  slew_lower_threshold_pct_rise : 10; slew_lower_threshold_pct_fall : 10;"
  puts $lib "  slew_upper_threshold_pct_rise : 90; slew_upper_threshold_pct_fall : 90;"
  puts $lib "  lu_table_template (load_2) \{ variable_1 : total_output_net_capacitance; index_1 (\"5, 45\"); \}"
  dict for {base bits} $ports {
    if {[llength $bits]} {
      set bits [lsort -integer $bits]
      puts $lib "  type (${base}_bus) \{ base_type : array; data_type : bit; bit_width : [llength $bits]; bit_from : [lindex $bits end]; bit_to : [lindex $bits 0]; downto : true; \}"
    }
  }
  puts $lib "  cell ($design) \{"
  puts $lib "    area : [expr \{[[$block getBBox] getDX] * [[$block getBBox] getDY] / 1e6\}];"
  puts $lib "    dont_use : true;"
  puts $lib "    dont_touch : true;"
  dict for {base bits} $ports {
    set direction [dict get $directions $base]
    if {$base in {core_clk ring_clk}} {
      puts $lib "    pin ($base) \{ direction : input; clock : true; capacitance : 2.0; \}"
      continue
    }
    lassign [budget_of $base] clock late early
    if {[llength $bits]} {
      puts $lib "    bus ($base) \{ bus_type : ${base}_bus;"
    } else {
      puts $lib "    pin ($base) \{"
    }
    if {$direction eq "INPUT"} {
      puts $lib "      direction : input; capacitance : 1.0;"
      puts $lib "      timing () \{ related_pin : \"$clock\"; timing_type : setup_rising;"
      puts $lib "        rise_constraint (scalar) \{ values (\"$late\"); \} fall_constraint (scalar) \{ values (\"$late\"); \} \}"
      puts $lib "      timing () \{ related_pin : \"$clock\"; timing_type : hold_rising;"
      puts $lib "        rise_constraint (scalar) \{ values (\"$early\"); \} fall_constraint (scalar) \{ values (\"$early\"); \} \}"
    } else {
      # A BUFx4-like driver past the budgeted load, so long wires at the top still need repeaters.
      set delay [dict get [list slow $late fast 0] $corner]
      set loaded [expr {$delay + 48}]
      puts $lib "      direction : output; max_capacitance : 45;"
      puts $lib "      timing () \{ related_pin : \"$clock\"; timing_type : rising_edge;"
      foreach table {cell_rise cell_fall} {
        puts $lib "        $table (load_2) \{ values (\"$delay, $loaded\"); \}"
      }
      foreach table {rise_transition fall_transition} {
        puts $lib "        $table (load_2) \{ values (\"20, 110\"); \}"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}"
  puts $lib "\}"
  close $lib
}
puts "abstract: $out_dir/$design.lef, budget views ${design}_slow.lib and ${design}_fast.lib, [dict size $ports] ports"
