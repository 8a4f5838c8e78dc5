include = "signoff/rob_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rob_top/1_synth.v"
odb = "build/rob_top/6_final.odb"
gds = "build/rob_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "rob_bank"
lef = "build/rob_bank/abstract/rob_bank.lef"
gds = "build/rob_bank/6_final.gds"
lib = { slow = "build/rob_bank/abstract/rob_bank_SS.lib", typical = "build/rob_bank/abstract/rob_bank_TT.lib", fast = "build/rob_bank/abstract/rob_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL ties the top's own scan_out bits low"
