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

# Port budgets of the bank, derived from the top's in Kanjiroba-ROB plan, section Timing budgets
# inputs used in their cycle
[[timing.port]]
name = ["alloc_valid", "alloc_row", "alloc_position", "alloc_payload", "alloc_thread", "flush_*", "read_valid", "read_row", "free_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

# inputs registered at the bank, reset and strap
[[timing.port]]
name = ["cmp_*", "gather_valid", "gather_row", "gather_position", "gather_thread", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.750]

# strap, tied at the top
[[timing.port]]
name = ["bank_id"]
modes = ["func", "shift"]
input_ns = [0.0, 0.050]

# outputs from flops
[[timing.port]]
name = ["alloc_offer_*", "count_*", "gather_done", "gather_exception"]
modes = ["func", "shift"]
output_ns = [0.0, 0.850]

# payload read, straight from the macros
[[timing.port]]
name = ["read_payload"]
modes = ["func", "shift"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
