include = ["signoff/pbm_top.limits.toml", "signoff/pbm_top.bumps.toml"]
design = "designs/pbm_top.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pbm_bank"
lef = "build/bank/views/pbm_bank.lef"
gds = "build/bank/6_final.gds"
lib = { slow = "build/bank/views/pbm_bank_ss.lib", typical = "build/bank/views/pbm_bank_tt.lib", fast = "build/bank/views/pbm_bank_ff.lib" }
report = "build/signoff/pbm_bank/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/pbm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pbm_top.sdc"]

# Control ring clock in scan shift, where it keeps running
[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks and resets come from the chip's own buffers
[[timing.port]]
name = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan inputs, in both modes
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.020, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan_out has a setup budget in shift only, where the tester samples it
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# In func nothing samples scan_out, so it has a load and no budget
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# In scan shift the functional ports keep their functional budgets
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["credit_valid*"]
modes = ["shift"]
input_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["eg_*", "credit_ready"]
modes = ["shift"]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["xoff*", "in_tready"]
modes = ["shift"]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, "u_bank0/scan_in" = 0, "u_bank2/scan_in" = 0, "u_bank4/scan_in" = 0, "u_bank6/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched by the flow after synthesis, which moves the scan_in pin of each chain's first bank from the port to its lockup latch; with scan_en low the banks ignore scan_in"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch ahead of each chain's first bank gives that bank, on another H-tree tap, half a cycle of hold margin"

# settings from the ring to the core, and status back, each by four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_settings_cdc.acknowledge", "u_regs.u_settings_cdc.request", "u_regs.u_status_cdc.acknowledge", "u_regs.u_status_cdc.request"]
reason = "request and acknowledge of both handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_settings_cdc.hold_data", "u_regs.u_status_cdc.hold_data"]
to = ["u_regs.u_settings_cdc.dst_data", "u_regs.u_status_cdc.dst_data"]
reason = "the word is held while the request is high and loaded on the synchronized request"

# resets, asserted asynchronously and released through a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.ring_reset", "u_reset.u_ring_sync.meta", "u_reset.u_ring_sync.reset"]
reason = "ring reset synchronizer and its registered copy"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.core_reset", "u_reset.u_core_sync.meta", "u_reset.u_core_sync.reset"]
reason = "core reset synchronizer and its registered copy"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reset.credit_ready"]
reason = "credit_ready must fall with the pin, before the next edge, so its register is cleared asynchronously. Its D input is held low by the synchronized reset through the recovery cycles, so the release of the clear never changes it"
