# BIRR-PBM bank partition, the specification's limits
kind = "block"
kit = "asap7"

# Ceiling at twice the partition's estimate of 22,000 cells
cells = 44000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0
fakeram7_256x32 = 3.0

# Outline set by the 53% starting utilization of the partition: the
# 145.10 x 120.69 um die, with rounding to the row and track grids
[[goal]]
figure = "die_area_um2"
max = 17600
