include = "signoff/rob_top.limits.toml"
design = "design.json"
patience = 4

# The reduced outline places and routes the base top's netlist again, copied into its own folder
[files]
synth = "build/rob_top_strip/1_synth.v"
odb = "build/rob_top_strip/6_final.odb"
gds = "build/rob_top_strip/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["cfg_rsp_data[18]", "cfg_rsp_data[19]", "cfg_rsp_data[20]", "cfg_rsp_data[21]"]
reason = "the reply's data field is 22 bits and no register is wider than 18, so bits 21 to 18 of every reply are 0 (Kanjiroba-ROB interface, section Configuration)"

# functional ports in shift keep their ps budgets
[[timing.port]]
name = ["disp_*", "ret_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cmp_*", "flush_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["iq_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["fe_*"]
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# scan ports in func, at shift's share of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Every pin but the issue queue's stays where the base floorplan puts it, on its layer and in
# its order. The notch's south span ends west of the strip in the base, so no notch pin moves.
[frozen]
start = "build/rob_top/2_floorplan.odb"
keep = ["pins", "pin_order"]
except = ["iq_*"]
reason = "the issue queue takes the base outline's east tenth (28.512 um), so the iq_ pins move west with the east edge and keep their order"

# outline without the strip: 256.608 x 209.250 um, 53,695 um2 of bounding box
[[goal]]
figure = "die_area_um2"
max = 53696
