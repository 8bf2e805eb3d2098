include = "signoff/riu_fabric.limits.toml"
design = "designs/riu_fabric.json"

[files]
synth = "build/riu_fabric/1_synth.v"
def = "build/riu_fabric/6_final.def"
gds = "build/riu_fabric/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/riu_fabric/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/riu_fabric/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riu_fabric/shift.sdc"]

# PORT BUDGETS
# The 909 ps grade's budgets (Partition budgets, "Budgets at 909 ps"), as constraints/riu_fabric/budgets.sdc
# gives them. A minimum here is the least negative that the constraints may give, the FF one of the table,
# and a maximum the least.
[[timing.port]]
name = ["fab_*"]
modes = ["func", "mbist"]
input_ns = [-0.028, 0.626]

[[timing.port]]
name = ["fab_*"]
modes = ["func", "mbist"]
output_ns = [-0.017, 0.565]

[[timing.port]]
name = ["req0_*", "req1_*"]
modes = ["func", "mbist"]
output_ns = [0, 0.6]

[[timing.port]]
name = ["req_credit"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["rsp0_*", "rsp1_*"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["rsp_credit"]
modes = ["func", "mbist"]
output_ns = [0, 0.6]

[[timing.port]]
name = ["release_*"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["bank_error"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["mbist_fail"]
modes = ["func", "mbist"]
output_ns = [-0.042, 0.6]

[[timing.port]]
name = ["mbist_*"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "mbist"]
input_ns = [0, 0.6]

[[timing.port]]
name = ["fab_*"]
modes = ["shift"]
input_ns = [-0.028, 5.1]
output_ns = [-0.017, 5.1]

[[timing.port]]
name = ["rst_n", "req0_*", "req1_*", "req_credit", "rsp0_*", "rsp1_*", "rsp_credit", "release_*", "bank_error", "mbist_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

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
