source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, which stops the drop analysis, so
# they take sign-off's 0.01 and M7's capacitance.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.47030E-01

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, straps and mesh
# M2 and M8 run the same way, so the rails reach the mesh through M5 straps
# like the bank's own. Stacks through V6 need a 0.078 um cut pitch and V8 a
# 0.114 um one, or the default arrays break the deck's spacing. The core's
# stacks keep 0.114 um and five rows (0.51 um M6 pads under a 1.6 um M8 strap,
# inside the deck's 0.64 um maximum M6 width), so each pad over the cells is
# the size it was.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0

# At the 25 um pitch the mesh alone cost 33 to 49 mV from the bumps to the
# banks' stacks. M9 runs four times as dense and 1.8 um wide. Every strap of
# the 25 um pattern is still there (VDD 0.075 um further west), so the bump
# points of signoff/pbm_top.bumps.toml stay on straps of their own net.
set m9_pitch [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing [expr {$m9_pitch / 2 - 1.8}] -pitch $m9_pitch -offset 5.0

# spine edges
# The spine's outer rows were 17 to 24 um of M5 away from an M8 strap of their
# net. A VSS/VDD pair inside each edge brings that under 9 um, at the cost of
# two more rows of stacks across the spine (about 180 a net). The bottom pair
# starts 8.92 um above the banks, clear of the core's VDD strap at that edge,
# because pdngen silently dropped a VSS strap placed 3.2 um lower.
set spine_low 0
set spine_high 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pbm_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pair [expr {$mesh_width + $mesh_spacing}]
set edge_straps [list [expr {$spine_low / double($dbu) + 8.92}] [expr {$spine_high / double($dbu) - 7.14}]]
foreach y $edge_straps {
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$y - $core_y}] -number_of_straps 1 -nets {VSS VDD}
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks
# Sign-off's drop analysis draws a bank's whole current from the centres of
# its M5 supply pins. With M8 every 25 um, about half of the 111 mV was the
# 0.12 um M5 between a pin's centre and the nearest stack, 4 to 21 um away.
# Each bank gets M8 straps of its own, 0.6 um on a 3.2 um pitch, with the
# pair nearest the pins' centre line 0.8 um either side of it, and a stack at
# every crossing of eight rows at 0.078 um (0.6 um pads). The bank grids have
# no halo, because with one pdngen cut the core's M8 straps that pass near a
# bank, and its repair straps in the strips then came too close together.
set master [[ord::get_db] findMaster pbm_bank]
set pin_low 1e12
set pin_high 0
foreach mpin [[$master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set pin_low [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
  }
}
set pin_centre [expr {($pin_low + $pin_high) / 2.0 / $dbu}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
foreach orient {R0 MX} centre [list $pin_centre [expr {$bank_height - $pin_centre}]] {
  define_pdn_grid -name bank_$orient -macro -cells pbm_bank -orient $orient -halo {0 0 0 0}
  add_pdn_stripe -grid bank_$orient -layer M8 -width 0.6 -spacing 1.0 -pitch 3.2 \
    -offset [expr {fmod($centre - 0.8, 3.2)}] -starts_with POWER
  add_pdn_connect -grid bank_$orient -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
  add_pdn_connect -grid bank_$orient -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# The H-tree's M6 and M7 reservation would stop the stacks that cross it, and
# pdngen then finds the spine's centre unfed (PDN-0179). We lift it for pdngen
# and put it back, so the tree routes between those stacks later. Over the
# banks the trunk stays reserved, so the bank straps under it get no stacks
# and the trunk crosses fewer pads than before.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M6 M7} && [$box xMin] < [[$block getDieArea] xMax] - [um 160]} {
    lappend reserved [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set kept {}
foreach item $reserved {
  lassign $item layer x0 y0 x1 y1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pbm_bank"} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {max($x0, [$box xMin])}]
    set right [expr {min($x1, [$box xMax])}]
    set bottom [expr {max($y0, [$box yMin])}]
    set top [expr {min($y1, [$box yMax])}]
    if {$left < $right && $bottom < $top} {
      lappend kept [odb::dbObstruction_create $block $layer $left $bottom $right $top]
    }
  }
}

pdngen

foreach obstruction $kept {
  odb::dbObstruction_destroy $obstruction
}

# clean-up
# pdngen leaves an M8 to M9 via whose cut overhangs its M9 where a bank strap
# ends 35 nm into an M9 strap. The spine edge straps must not add stacks to the
# tree's M7 risers, so those stacks go too.
proc in_riser {x y} {
  global reserved edge_straps pair
  foreach item $reserved {
    lassign $item layer x0 y0 x1 y1
    if {[$layer getName] ne "M7" || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    foreach strap $edge_straps {
      foreach centre [list $strap [expr {$strap + $pair}]] {
        if {abs($y - [um $centre]) < [um 1.0]} {
          return 1
        }
      }
    }
  }
  return 0
}

set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[$box getTechLayer] getName] in {M6 M7} && [in_riser $x $y]} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set pads {}
      set cuts {}
      foreach part [$via getBoxes] {
        if {[[$part getTechLayer] getType] eq "CUT"} {
          lappend cuts $part
        } else {
          lappend pads $part
        }
      }
      set drop 0
      foreach cut $cuts {
        foreach pad $pads {
          if {[$cut xMin] < [$pad xMin] || [$cut xMax] > [$pad xMax] || [$cut yMin] < [$pad yMin] || [$cut yMax] > [$pad yMax]} {
            set drop 1
          }
        }
      }
      lassign [$box getViaXY] x y
      if {[[$via getBottomLayer] getName] in {M5 M6 M7} && [in_riser $x $y]} {
        set drop 1
      }
      if {$drop} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed vias and pads removed"

# A core M8 strap in a channel stops 0.997 um short of a bank strap of its own
# net beside it, under the deck's 1 um, so the bank strap is drawn up to it.
set bridged 0
set m8 [[ord::get_db_tech] findLayer M8]
foreach net {VDD VSS} {
  set narrow {}
  set wide {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8} {
        continue
      }
      set item [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
      if {[$box yMax] - [$box yMin] < [um 1.0]} {
        lappend narrow $item
      } else {
        lappend wide $item
      }
    }
  }
  foreach strap $narrow {
    lassign $strap x0 y0 x1 y1 swire
    foreach other $wide {
      lassign $other ox0 oy0 ox1 oy1
      if {$oy0 >= $y1 || $oy1 <= $y0} {
        continue
      }
      if {$ox1 < $x0 && $x0 - $ox1 < [um 1.0]} {
        odb::dbSBox_create $swire $m8 $ox1 $y0 $x0 $y1 STRIPE
        incr bridged
      } elseif {$ox0 > $x1 && $ox0 - $x1 < [um 1.0]} {
        odb::dbSBox_create $swire $m8 $x1 $y0 $ox0 $y1 STRIPE
        incr bridged
      }
    }
  }
}
puts "pdn: $bridged M8 gaps filled"

foreach item $reserved {
  odb::dbObstruction_create $block {*}$item
}
puts "pdn: [llength $reserved] H-tree obstructions restored"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn
