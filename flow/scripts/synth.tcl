yosys -import

source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/config/$::env(DESIGN).tcl
set out_dir $::env(OUT_DIR)
set period_ps 1024

# libraries
set map_libs [kit_libs SS $synth_vts]
foreach lib $map_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib [kit_sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The platform's DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DH* DL*}
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
set lib_args [concat {*}[lmap lib $map_libs { list -liberty $lib }]]

# read
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design
chformal -remove
delete t:\$print

yosys proc

# Register arrays are mapped word by word before the memory passes. Merged
# words renamed 782 of the top's registers (free_cells[0][0..35] for eight
# 9-bit counters), and sign-off's RTL comparison could not pair them.
memory_collect
memory_map

# Synchronizer flops stay plain and off the scan chains, so we tag them before flattening.
setattr -set pbm_plain 1 {pbm_sync*/t:$*dff*} {pbm_reset_sync*/t:$*dff*}

# coarse and generic
if {$synth_flatten} {
  synth -top $design -flatten -noabc -run :fine
} else {
  synth -top $design -noabc -run :fine
}
synth -top $design -noabc -run fine:check
opt -purge

# Name each register cell after its output wire before mapping, so the netlist keeps RTL register names.
yosys rename -wire

# flops
dfflibmap -liberty [lindex [kit_libs SS $flop_vt] end] {*}$dont_use_args
opt

# logic
setundef -zero
set abc_script "+strash;dch;map -D $period_ps -B 0.9;topo;stime -c;buffer -c;upsize -D $period_ps -c;dnsize -D $period_ps -c"
abc -script $abc_script {*}$lib_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
insbuf -buf BUFx2_ASAP7_75t_$flop_vt A Y

# reports
tee -o $out_dir/synth_check.rpt check
tee -o $out_dir/synth_stat.rpt stat {*}$lib_args
set plain [open $out_dir/synth_plain_flops.txt w]
foreach cell [tee -q -s result.string select -list a:pbm_plain] {
  puts $plain [lindex [split $cell /] end]
}
close $plain
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
