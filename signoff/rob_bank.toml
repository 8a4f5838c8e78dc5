include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"
patience = 3

[files]
synth = "build/rob_bank/1_synth.v"
odb = "build/rob_bank/6_final.odb"
gds = "build/rob_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL ties scan_out low"
