# BACK END
# Scan stitching by placement, clock tree, routing, ECO and GDS for each level.
# Stage scripts read and write build/LEVEL through the same environment as the
# front of the flow.

define backend_level
build/$(1)/3_stitch.odb: build/$(1)/3_place.odb flow/common/scan_stitch.tcl
	$$(call pnr_stage,$(1),flow/common/scan_stitch.tcl,3_3_scan_stitch)
	head -3 build/$(1)/reports/3_stitch.rpt

build/$(1)/3_stitch.def build/$(1)/3_stitch.v: build/$(1)/3_stitch.odb

build/$(1)/4_cts.odb: build/$(1)/3_stitch.odb flow/common/cts.tcl
	$$(call pnr_stage,$(1),flow/common/cts.tcl,4_cts)
	cat build/$(1)/reports/4_cts.rpt

build/$(1)/4_cts.def build/$(1)/4_cts.v: build/$(1)/4_cts.odb

build/$(1)/5_route.odb: build/$(1)/4_cts.odb flow/common/route.tcl
	$$(call pnr_stage,$(1),flow/common/route.tcl,5_route)
	cat build/$(1)/reports/5_route.rpt

build/$(1)/5_route.def build/$(1)/5_route.v: build/$(1)/5_route.odb

.PHONY: stitch-$(1) cts-$(1) route-$(1)
stitch-$(1): build/$(1)/3_stitch.odb
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
endef
$(foreach level,$(LEVELS),$(eval $(call backend_level,$(level))))

# SCAN CHECKS
# A shift through every chain of the stitched netlists, the top with its
# partitions' netlists, and the chain map in the documents.
SCAN_STAGE ?= 3_stitch
SCAN_NETLISTS_riu_bank = build/riu_bank/$(SCAN_STAGE).v
SCAN_NETLISTS_riu_fabric = build/riu_fabric/$(SCAN_STAGE).v
SCAN_NETLISTS_riu_top = build/riu_top/$(SCAN_STAGE).v $(SCAN_NETLISTS_riu_bank) $(SCAN_NETLISTS_riu_fabric)

define scan_checks
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_NETLISTS_$(1)) scripts/scan_shift_sim.py
	@test -n "$$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	$$(PYTHON_EXE) scripts/scan_shift_sim.py $(1) $(SCAN_NETLISTS_$(1)) --out build/$(1)/scan_shift \
	  --simulator "$$(SIMULATE)"
endef
$(foreach level,$(LEVELS),$(eval $(call scan_checks,$(level))))

.PHONY: scan-shift scan-map
scan-shift: $(addprefix scan-shift-,$(LEVELS))

scan-map: $(foreach level,$(LEVELS),build/$(level)/$(SCAN_STAGE).v) scripts/scan_map.py scripts/scan_shift_sim.py
	$(PYTHON_EXE) scripts/scan_map.py --stage $(SCAN_STAGE) --output doc/scan_map.rst
