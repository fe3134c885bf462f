include = "signoff/pbm_top.limits.toml"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched by the flow after synthesis"
