source $::env(FLOW_DIR)/scripts/load.tcl

# hand-off constraints of one mode
# Each mode's SDC is written from a session of its own with the project's
# constraints as sign-off reads them: scan_en held by case analysis, the
# mode's period, and the port budgets resolved to each level's clock pins, so
# that the file needs nothing outside it.
if {[info exists ::env(VIEW_MODE)]} {
  set view_dir $out_dir/views
  file mkdir $view_dir
  read_db $::env(IN_ODB)
  set_flow_rc
  read_spef $out_dir/6_final.spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  read_sdc $::env(FLOW_DIR)/sdc/$design.sdc
  write_sdc -no_timestamp $view_dir/${design}_$::env(VIEW_MODE).sdc
  puts "views: $view_dir/${design}_$::env(VIEW_MODE).sdc"
  exit
}

# One corner per session (CORNERS), because with several loaded the fast view took the
# slow corner's clock to output.
set corner [lindex $flow_corners 0]
if {[llength $flow_corners] != 1} {
  error "views: CORNERS must name one corner, not '$flow_corners'"
}
set tag [dict get {slow ss typical tt fast ff} $corner]
set view_dir $out_dir/views
file mkdir $view_dir

read_db $::env(IN_ODB)
set_flow_rc
set ::clock_tree_built 1
set ::pbm_view 1
read_flow_sdc
read_spef $out_dir/6_final.spef

write_timing_model -library_name ${design}_$tag -cell_name $design $view_dir/${design}_$tag.lib

# mean clock arrival at the registers, which the top balances its own registers to
set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "views: no registers on core_clk"
}
set insertion [open $view_dir/${design}_insertion_$tag.txt w]
puts $insertion [format %.1f [expr {$sum / $count}]]
close $insertion

# The abstract, netlist, parasitics and constraints are written once, with the slow corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  source $::env(FLOW_DIR)/scripts/outline_obs.tcl
  if {$design eq "pbm_bank"} {
    cover_outline $view_dir/$design.lef
  } else {
    # The top's die is the bounding box of an L, and the kit has no overlap
    # layer, so the obstructions cover the L and leave the notch free.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
      }
    }
    if {$notch eq {}} {
      error "views: no notch blockage at the die's north-east corner"
    }
    cover_outline $view_dir/$design.lef [list \
      [list [$die xMin] [$die yMin] [$die xMax] [$notch yMin]] \
      [list [$die xMin] [$notch yMin] [$notch xMin] [$die yMax]]]
  }
  file copy -force $out_dir/6_final.v $view_dir/$design.v
  # The kit has one set of RC rules, so one extraction serves every corner.
  file copy -force $out_dir/6_final.spef $view_dir/$design.spef
}
puts "views: $view_dir/${design}_$tag.lib"
