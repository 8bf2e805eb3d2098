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
# The 909 ps grade's budgets (Partition budgets, "Budgets at 909 ps"), as constraints/riu_bank/budgets.sdc
# gives them. A minimum here is the least negative that the constraints may give, the FF one of the table,
# and a maximum the least.
[[timing.port]]
name = ["req0_*", "req1_*"]
modes = ["func", "mbist"]
input_ns = [0, 0.541]

[[timing.port]]
name = ["req_credit"]
modes = ["func", "mbist"]
output_ns = [0, 0.6]

[[timing.port]]
name = ["rsp_valid", "rsp_op*", "rsp_tag*", "rsp_data*"]
modes = ["func", "mbist"]
output_ns = [0, 0.69]

[[timing.port]]
name = ["rsp_credit"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["release_in_*"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["release_valid", "release_id*"]
modes = ["func", "mbist"]
output_ns = [-0.043, 0.6]

[[timing.port]]
name = ["mbist_fail*"]
modes = ["func", "mbist"]
output_ns = [0, 0.6]

[[timing.port]]
name = ["mbist_*"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["cache_error"]
modes = ["func", "mbist"]
output_ns = [0, 0.6]

[[timing.port]]
name = ["rst_n", "bank_index"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["cache_req_credit"]
modes = ["func", "mbist"]
input_ns = [-0.025, 0.472]

[[timing.port]]
name = ["cache_req_*"]
modes = ["func", "mbist"]
output_ns = [-0.02, 0.455]

[[timing.port]]
name = ["cache_rsp_*"]
modes = ["func", "mbist"]
input_ns = [-0.025, 0.502]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SPEED GRADE
# Release 2.0 closes the 1.1 GHz grade (specification, "Speed grades"), inside the specification's longest
# period of 1.0 ns.
[[goal]]
figure = "period_ns"
max = 0.909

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
