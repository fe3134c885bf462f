# BIRR-PBM top level, the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own estimate of 17,000 cells
cells = 34000

[timing]
max_delay_ns = 1.0

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.024
uncertainty_ns = [0.008, 0.030]

# Core clock tree in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Control ring
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress from the MAC
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Host credits
[[timing.port]]
name = ["credit_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Egress and credit acceptance, to the hosts
[[timing.port]]
name = ["eg_*", "credit_ready"]
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Flow control to the MAC
[[timing.port]]
name = ["xoff*", "in_tready"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Control ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full rate each way under mixed-host traffic
[[goal]]
figure = "bench_ingress_cells_per_cycle"
min = 0.999

[[goal]]
figure = "bench_egress_cells_per_cycle"
min = 0.999

# One queue alone at full rate
[[goal]]
figure = "bench_single_queue_cells_per_cycle"
min = 0.999

# Credit to first beat without contention
[[goal]]
figure = "bench_credit_to_beat_cycles"
max = 8
