# Bank port budgets taken from a budget file whose read_return line has lost its min

create_clock -name core_clk -period 1024 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set write_bus [get_ports {wr_data[*]}]
set read_return [get_ports {rd_data[*]}]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
source tests/cases/budget_values.tcl

set_input_delay {*}$core_ref -max [dict get $port_budgets write_bus max] $write_bus
set_input_delay {*}$core_ref -min [dict get $port_budgets write_bus min] $write_bus
set_output_delay {*}$core_ref -max [dict get $port_budgets read_return max] $read_return
set_output_delay {*}$core_ref -min [dict get $port_budgets read_return min] $read_return
