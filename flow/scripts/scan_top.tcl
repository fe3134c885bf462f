source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en has no net"
}

# The top keeps its hierarchy, so synchronizer flops are found by the instance
# of their wrapper (pbm_sync or pbm_reset_sync) rather than by a list from synthesis.
set sync_wrappers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*/u_\w+_sync)/[^/]+$} $name -> wrapper]} {
    dict set sync_wrappers $wrapper 1
  }
}
puts "scan: synchronizer wrappers [dict keys $sync_wrappers]"
if {[dict size $sync_wrappers] != 6} {
  error "expected 6 synchronizer wrappers, found [dict size $sync_wrappers]"
}

# swap
# Only core-domain flops outside the synchronizers go on the chains. SDFHx1 to
# x3 have the pins of DFFHQNx1 to x3 plus SE and SI.
set swapped 0
set kept {}
foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*/u_\w+_sync)/[^/]+$} $name -> wrapper] && [dict exists $sync_wrappers $wrapper]} {
    lappend kept $name
    continue
  }
  # The reset unit's own flops assert asynchronously, like the synchronizers, and have no twin.
  if {[string match u_reset/* $name] && [string match DFFASRHQN* $master]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "$name: no scan twin for $master"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # The twin is a new instance, so it joins the old one's placement region by hand.
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  incr swapped
}

set ring_flops [llength [all_registers -clock ring_clk -edge_triggered -cells]]
puts "scan: $swapped core flops swapped to SDFH, [llength $kept] synchronizer flops kept plain, $ring_flops ring flops left alone"
foreach name $kept {
  puts "scan: plain $name"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

global_connect
save_stage 2_3_scan
