include = "signoff/riu_fabric.limits.toml"
design = "designs/riu_fabric_eco.json"

# The netlist edit is proved before routing with -D stage=6_1_edit.
[vars]
stage = "6_final"

[files]
synth = "build/riu_fabric_eco/1_synth.v"
def = "build/riu_fabric_eco/$stage.def"
gds = "build/riu_fabric_eco/6_final.gds"

# METAL-ONLY ECO
# The rebuilt release 1.1 fabric is the start. The ECO may change the wiring of the nets that it touches on
# M1 to M6 and V1 to V5. The layers listed here are held unchanged: the cells' own via layer and all above M6.
[frozen]
start = "build/riu_fabric/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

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
[[timing.port]]
name = ["fab_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["rst_n", "req0_*", "req1_*", "req_credit", "rsp0_*", "rsp1_*", "rsp_credit", "release_*", "bank_error", "mbist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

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

# FAULTS
# The ECO script without the clear term in the register's keep must fail the proof against the patched RTL.
# The build skips the flow's own proof of the edit, which would stop it before routing.
[[fault]]
patch = "tests/faults/eco_no_clear.patch"
build = "make -o build/riu_fabric/6_final.odb -o build/riu_fabric_eco/6_1_edit.proved eco-route"
needs = ["build/riu_fabric/6_final.odb"]
fails = "equiv"
