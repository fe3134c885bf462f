source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops are named by synthesis and stay plain.
set plain {}
set names [open $::env(PLAIN_FLOPS)]
while {[gets $names name] >= 0} {
  dict set plain $name 1
}
close $names

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en has no net"
}

# Only core-domain flops go on the chain. SDFHx1 to x3 have the pins of DFFHQNx1 to x3 plus SE and SI.
set swapped 0
set kept {}
foreach cell [all_registers -clock core_clk -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $plain [string map {\\ {}} [$inst getName]]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "[$inst getName]: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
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
