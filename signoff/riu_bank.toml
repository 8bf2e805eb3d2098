include = "signoff/riu_bank.limits.toml"
design = "designs/riu_bank.json"

[files]
synth = "build/riu_bank/1_synth.v"
def = "build/riu_bank/6_final.def"
gds = "build/riu_bank/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/riu_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/riu_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riu_bank/shift.sdc"]

# PORT BUDGETS
# The response outputs leave the top 740 ps for the merge's decode of rsp_valid.
[[timing.port]]
name = ["rsp_valid", "rsp_op*", "rsp_tag*", "rsp_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.74]

[[timing.port]]
name = ["rst_n", "bank_index", "req0_*", "req1_*", "req_credit", "rsp_*", "release_*", "mbist_*", "cache_error"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["cache_req_*", "cache_rsp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/riu_sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/riu_sram_fault_pkg.sv", "tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/riu_sram_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after the floorplan"
