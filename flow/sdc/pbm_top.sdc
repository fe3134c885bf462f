# pbm_top constraints, modes func and shift (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1024 shift 10000} $mode]

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
# The flow leaves scan_en free so that shift paths get hold repair with the rest.
if {![info exists ::pbm_flow]} {
  # scan_en is low in func and high in shift, as the interface states.
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
} else {
  # The flow times both modes in one session at the func period. Scan paths
  # switch only in shift, where the period is 10 ns, so they get nine core
  # cycles for setup and keep the same-edge hold check. Sign-off times them in
  # the shift mode itself.
  set scan_from [get_ports {scan_en scan_in[*]}]
  set scan_through [get_pins -hierarchical */SI]
  set scan_to [concat [get_pins {u_bank*/scan_in u_bank*/scan_en}] [get_ports {scan_out[*]}]]
  set_multicycle_path -setup 9 -from $scan_from
  set_multicycle_path -hold 8 -from $scan_from
  set_multicycle_path -setup 9 -through $scan_through
  set_multicycle_path -hold 8 -through $scan_through
  set_multicycle_path -setup 9 -to $scan_to
  set_multicycle_path -hold 8 -to $scan_to
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs inside the banks have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
# The timing views leave the driver out, since a model would count it into every arc.
if {![info exists ::pbm_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

# ingress and flow control, west edge
set_input_delay {*}$core_ref -max 410 [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser[*]}]
set_output_delay {*}$core_ref -max 460 [get_ports {xoff[*] in_tready}]
set_output_delay {*}$core_ref -min 0 [get_ports {xoff[*] in_tready}]

# egress and credits, east edge
set_input_delay {*}$core_ref -max 560 [get_ports {credit_valid[*]}]
set_input_delay {*}$core_ref -min 0 [get_ports {credit_valid[*]}]
set_output_delay {*}$core_ref -max 510 [get_ports {eg_tvalid eg_tdata[*] eg_tlast eg_tdest[*] eg_tuser[*] credit_ready}]
set_output_delay {*}$core_ref -min 0 [get_ports {eg_tvalid eg_tdata[*] eg_tlast eg_tdest[*] eg_tuser[*] credit_ready}]

# scan, south edge
set_input_delay {*}$core_ref -max 300 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_ref -min 20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_ref -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0 [get_ports {scan_out[*]}]
if {$mode eq "func" && ![info exists ::pbm_flow]} {
  # In func, scan_out follows the last register of its chain and nothing
  # outside samples it, so only its hold check is kept. Shift times its setup.
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # A bank's scan_in reaches only the SI pin of its first scan flop, whose SE
  # is scan_en, low in func, so the flop takes D and never scan_in (proved on
  # the final netlists by checks/scan_entry.py). The hops into the banks keep
  # their hold check here and are timed in full in shift.
  set_false_path -setup -through [get_pins {u_bank*/scan_in}]
}

# control ring, south edge
set_input_delay {*}$ring_ref -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_ref -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_ref -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_ref -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# asynchronous resets
# The resets assert without a clock and are released through synchronizers, so
# only a bound on their wire and buffer delay applies.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Assertion is asynchronous, so no hold check applies from the reset pins.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings
# Ring settings reach the core by handshake through two-flop synchronizers, and
# the bound keeps each crossing within one core cycle of wire and logic.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core status reaches the ring the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# As above, for core to ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
