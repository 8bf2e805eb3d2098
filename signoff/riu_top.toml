include = "signoff/riu_top.limits.toml"
design = "designs/riu_top.json"

[files]
synth = "build/riu_top/1_synth.v"
def = "build/riu_top/6_final.def"
gds = "build/riu_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/riu_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/riu_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riu_top/shift.sdc"]

# PARTITIONS
[[macro]]
name = "riu_bank"
lef = "build/riu_bank/final/riu_bank.lef"
gds = "build/riu_bank/6_final.gds"
lib = { slow = "build/riu_bank/final/riu_bank_ss.lib", typical = "build/riu_bank/final/riu_bank_tt.lib", fast = "build/riu_bank/final/riu_bank_ff.lib" }

[[macro]]
name = "riu_fabric"
lef = "build/riu_fabric/final/riu_fabric.lef"
gds = "build/riu_fabric/6_final.gds"
lib = { slow = "build/riu_fabric/final/riu_fabric_ss.lib", typical = "build/riu_fabric/final/riu_fabric_tt.lib", fast = "build/riu_fabric/final/riu_fabric_ff.lib" }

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

# CROSSINGS
# The func and mbist constraints declare scan_in false, so the sign-off counts it as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan_in carries data only in shift; in func and mbist scan_en is held at 0, so no register takes it, which the equivalence check proves"
