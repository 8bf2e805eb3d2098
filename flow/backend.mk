# BACK END
# Scan stitching by placement, clock tree, routing, ECO and GDS for each level.
# Stage scripts read and write build/LEVEL through the same environment as the
# front of the flow.

# GDS
# The kit's cell GDS replaces the abstracts of the routed DEF, the
# partitions' GDS those of the partitions at the top. The fake macros have no
# layout and stay empty.
KLAYOUT ?= klayout
GDS_ALLOW_EMPTY ?= fake.*
FINISH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
FINISH_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The merge reads LEFs relative to the DEF's folder, so the partitions' are named in full. With a
# relative path their sizes were missing, and the mirrored south banks landed below the die.
FINISH_BLOCK_LEFS_riu_top = $(foreach level,$(PARTITIONS),$(abspath build/$(level)/final/$(level).lef))
FINISH_GDS_riu_top = $(foreach level,$(PARTITIONS),build/$(level)/6_final.gds)

# The top's stages from the tree on time the partitions by their routed views.
FINAL_VIEWS := $(foreach level,$(PARTITIONS),build/$(level)/final/$(level).lef build/$(level)/final/$(level)_ss.lib \
  build/$(level)/final/$(level)_ff.lib)
BACKEND_ENV_riu_top = BLOCK_LEFS="$(foreach level,$(PARTITIONS),$(abspath build/$(level)/final/$(level).lef))" \
  BLOCK_LIBS_SS="$(foreach level,$(PARTITIONS),$(abspath build/$(level)/final/$(level)_ss.lib))" \
  BLOCK_LIBS_FF="$(foreach level,$(PARTITIONS),$(abspath build/$(level)/final/$(level)_ff.lib))"
BACKEND_VIEWS_riu_top = $(FINAL_VIEWS)


# The partitions' ECO stage writes the final layout. The top's writes 6_1_eco, which its trim stage
# finishes (below).
ECO_RESULT_riu_bank := 6_final
ECO_RESULT_riu_fabric := 6_final
ECO_RESULT_riu_top := 6_1_eco

# OPEN EXTRACTION
# Parasitics of a routed DEF as sign-off extracts them (flow/common/extract.tcl), for the top's flat timing.
OPENROAD ?= openroad -no_splash -no_init -exit
EXTRACT_LEFS = $(FINISH_LEFS) $(FINISH_BLOCK_LEFS_$(1))
open_extract = mkdir -p build/$(1)/logs && env PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/$(1)/$(2).def \
  SPEF=build/$(1)/$(2)_rcx.spef LEFS="$(call EXTRACT_LEFS,$(1))" $(OPENROAD) -threads $(PNR_THREADS) \
  flow/common/extract.tcl > build/$(1)/logs/$(2)_rcx.log 2>&1 || { tail -20 build/$(1)/logs/$(2)_rcx.log; exit 1; }

# The top's ECO stage reads its partitions' clocks on the open extraction of its routed layout.
ECO_ENV_riu_top = OPEN_EXTRACT="$(OPENROAD) -threads $(PNR_THREADS)" EXTRACT_LEFS="$(abspath $(call EXTRACT_LEFS,riu_top))"

define open_extraction
build/$(1)/$(2)_rcx.spef: build/$(1)/$(2).def $(call stamp,flow/common/extract.tcl) \
    $(if $(filter riu_top,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/final/$(level).lef))
	$$(call open_extract,$(1),$(2))
endef
$(foreach level,$(LEVELS),$(eval $(call open_extraction,$(level),6_final)))
$(eval $(call open_extraction,riu_top,6_1_eco))

define backend_level
build/$(1)/3_stitch.odb: build/$(1)/3_place.odb $(call stamp,flow/common/scan_stitch.tcl)
	$$(call pnr_stage,$(1),flow/common/scan_stitch.tcl,3_3_scan_stitch)
	head -3 build/$(1)/reports/3_stitch.rpt

build/$(1)/3_stitch.def build/$(1)/3_stitch.v: build/$(1)/3_stitch.odb

build/$(1)/4_cts.odb: build/$(1)/3_stitch.odb $(call stamp,flow/common/cts.tcl flow/common/clock_balance.tcl \
    $(wildcard flow/$(1)/clock_gates.tsv)) $(BACKEND_VIEWS_$(1))
	$$(call pnr_stage,$(1),flow/common/cts.tcl,4_cts,$(BACKEND_ENV_$(1)))
	cat build/$(1)/reports/4_cts.rpt

build/$(1)/4_cts.def build/$(1)/4_cts.v: build/$(1)/4_cts.odb

build/$(1)/5_route.odb: build/$(1)/4_cts.odb $(call stamp,flow/common/route.tcl)
	$$(call pnr_stage,$(1),flow/common/route.tcl,5_route,$(BACKEND_ENV_$(1)))
	cat build/$(1)/reports/5_route.rpt

build/$(1)/5_route.def build/$(1)/5_route.v: build/$(1)/5_route.odb

build/$(1)/$(ECO_RESULT_$(1)).odb: build/$(1)/5_route.odb $(call stamp,flow/common/eco.tcl flow/common/eco_session.tcl \
    flow/common/clock_balance.tcl flow/common/extract.tcl $(wildcard flow/$(1)/drc_markers.tsv))
	$$(call pnr_stage,$(1),flow/common/eco.tcl,6_eco,$(BACKEND_ENV_$(1)) $(ECO_ENV_$(1)) ECO_RESULT=$(ECO_RESULT_$(1)))
	cat build/$(1)/reports/6_eco.rpt

build/$(1)/$(ECO_RESULT_$(1)).def build/$(1)/$(ECO_RESULT_$(1)).v: build/$(1)/$(ECO_RESULT_$(1)).odb
build/$(1)/6_final.def build/$(1)/6_final.v: build/$(1)/6_final.odb

build/$(1)/6_final.gds: build/$(1)/6_final.odb $(call stamp,flow/common/finish_gds.py) $(FINISH_GDS_$(1))
	$$(KLAYOUT) -zz -rd design=$(1) -rd def_file=build/$(1)/6_final.def -rd gds_out=$$@ \
	  -rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$$(FINISH_LEFS) $(FINISH_BLOCK_LEFS_$(1))" \
	  -rd gds_files="$$(FINISH_CELL_GDS) $(FINISH_GDS_$(1))" \
	  -r flow/common/finish_gds.py > build/$(1)/logs/6_gds.log 2>&1 || { tail -20 build/$(1)/logs/6_gds.log; exit 1; }
	tail -1 build/$(1)/logs/6_gds.log

.PHONY: stitch-$(1) cts-$(1) route-$(1) eco-$(1) finish-$(1)
stitch-$(1): build/$(1)/3_stitch.odb
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/6_final.odb
finish-$(1): build/$(1)/6_final.gds $(if $(filter riu_top,$(1)),,build/$(1)/final/$(1).lef build/$(1)/final/$(1)_ss.lib \
  build/$(1)/final/$(1)_ff.lib build/$(1)/final/$(1)_tt.lib)
endef
$(foreach level,$(LEVELS),$(eval $(call backend_level,$(level))))

# TOP CLOCK TRIM
# Flat timing of the top's routed layout with the final partitions, on the open extraction's parasitics,
# puts each partition's registers against the top's own mean and each partition pin against its budget.
# Partitions more than 4 ps off get other masters on the delay cells in front of their clock pins, and pins
# over their late budget SLVT on the top's cells of their worst path (scripts/eco_trim.py). The table goes to
# the trim folder and the router's edit session lays it in (flow/common/trim.tcl). Flat timing of the result
# must put every partition within 5 ps at SS and FF and every port margin at 0 or more, or the stage stops
# and writes no final layout.
TRIM_DIR := build/riu_top/trim
TRIM_THREADS ?= 2
BANK_CONSTRAINTS ?= constraints/riu_bank
TRIM_PARTITIONS := $(foreach level,$(PARTITIONS),--partition $(level),build/$(level)/6_final.v,build/$(level)/6_final_rcx.spef)
TRIM_INPUTS := $(foreach level,$(PARTITIONS),build/$(level)/6_final.v build/$(level)/6_final_rcx.spef) \
  $(call stamp,flow/common/trim.tcl flow/common/eco_session.tcl flow/common/clock_balance.tcl scripts/top_trim.py \
  scripts/eco_trim.py scripts/eco_trim.tcl scripts/port_slack.tcl scripts/checks/flat_timing.tcl) \
  $(call stamp,$(wildcard constraints/*.sdc constraints/riu_top/*.sdc constraints/riu_bank/*.sdc constraints/riu_fabric/*.sdc))
trim_sessions = python3 scripts/top_trim.py sessions --router "$(PNR) -threads $(TRIM_THREADS)" --platform $(PLATFORM_DIR) \
  --bank-constraints $(BANK_CONSTRAINTS) $(TRIM_PARTITIONS) --top-netlist build/riu_top/$(1).v \
  --top-spef build/riu_top/$(1)_rcx.spef --out $(TRIM_DIR)/$(2) $(3)

eco_trim = python3 scripts/eco_trim.py --ports $(TRIM_DIR)/$(2) --work $(TRIM_DIR)/$(3) --out $(TRIM_DIR)/$(4) \
  --platform $(PLATFORM_DIR) --sdc constraints/riu_top/func.sdc \
  --sram-sdcs "$(foreach level,$(PARTITIONS),constraints/$(level)/sram.sdc)" \
  --netlists "$(foreach level,$(PARTITIONS),build/$(level)/6_final.v) build/riu_top/$(1).v" \
  --spefs "- build/riu_top/$(1)_rcx.spef $(foreach bank,u_bank0 u_bank1 u_bank2 u_bank3,$(bank) build/riu_bank/6_final_rcx.spef) u_fabric build/riu_fabric/6_final_rcx.spef" \
  -- $(PNR) -threads $(TRIM_THREADS)

# A second round measures the trimmed layout again and mends the pins that its clock edits left over their
# budget. Flat timing counts the ports from the register nearest the mean clock arrival, and a clock edit can
# move that register to another partition, whose shorter common clock path cost the banks' cache_req ports
# up to 6.6 ps of reconvergence credit in trial Y7, which no session could foresee before the layout held the
# edits. A round without misses writes an empty table and passes the layout on.
build/riu_top/6_final.odb: build/riu_top/6_1_eco.odb build/riu_top/6_1_eco.v build/riu_top/6_1_eco_rcx.spef $(TRIM_INPUTS)
	rm -rf $(TRIM_DIR) build/riu_top/6_2_trim.*
	$(call trim_sessions,6_1_eco,before)
	$(call eco_trim,6_1_eco,before,search,eco_trim.tsv)
	$(call pnr_stage,riu_top,flow/common/trim.tcl,6_trim,$(BACKEND_ENV_riu_top) ECO_INPUT=6_1_eco \
	  TRIM_TABLE=$(abspath $(TRIM_DIR)/eco_trim.tsv) TRIM_RESULT=6_2_trim)
	cat build/riu_top/reports/6_trim.rpt
	$(call open_extract,riu_top,6_2_trim)
	$(call trim_sessions,6_2_trim,after,--own $(TRIM_DIR)/before)
	$(call eco_trim,6_2_trim,after,search_2,eco_trim_2.tsv)
	$(call pnr_stage,riu_top,flow/common/trim.tcl,6_trim_2,$(BACKEND_ENV_riu_top) ECO_INPUT=6_2_trim \
	  TRIM_TABLE=$(abspath $(TRIM_DIR)/eco_trim_2.tsv) TRIM_REPORT=6_trim_2)
	cat build/riu_top/reports/6_trim_2.rpt
	$(call open_extract,riu_top,6_final)
	$(call trim_sessions,6_final,final,--own $(TRIM_DIR)/before)
	python3 scripts/top_trim.py check --ports $(TRIM_DIR)/final --limit 5 > $(TRIM_DIR)/check.txt; status=$$?; \
	  cat $(TRIM_DIR)/check.txt; test $$status -eq 0 || { mkdir -p $(TRIM_DIR)/failed; \
	  mv build/riu_top/6_final.* $(TRIM_DIR)/failed/; exit 1; }

# FINAL PARTITION VIEWS
# Abstract and timing views of the routed partitions for the top, one corner
# a session, with extracted wires and the built tree.
define final_views
build/$(1)/final/$(1).lef build/$(1)/final/$(1)_ss.lib &: build/$(1)/6_final.odb $(call stamp,flow/common/finish.tcl)
	$$(call pnr_stage,$(1),flow/common/finish.tcl,6_views_ss,CORNER=SS)

build/$(1)/final/$(1)_ff.lib: build/$(1)/6_final.odb $(call stamp,flow/common/finish.tcl)
	$$(call pnr_stage,$(1),flow/common/finish.tcl,6_views_ff,CORNER=FF)

build/$(1)/final/$(1)_tt.lib: build/$(1)/6_final.odb $(call stamp,flow/common/finish.tcl)
	$$(call pnr_stage,$(1),flow/common/finish.tcl,6_views_tt,CORNER=TT)
endef
$(foreach level,$(PARTITIONS),$(eval $(call final_views,$(level))))

.PHONY: stitch cts route eco finish
stitch: $(addprefix stitch-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(LEVELS))
finish: $(addprefix finish-,$(LEVELS))

# SCAN CHECKS
# A shift through every chain of the scan chain map in the final netlists,
# the top with its partitions' netlists. The chains traced in the netlists
# must equal the map's in count, length, polarity and ends. The fabric's
# final netlist is the one in FABRIC_BUILD.
SCAN_STAGE ?= 6_final
SCAN_MAP := doc/scan_map.rst
SCAN_NETLISTS_riu_bank = build/riu_bank/$(SCAN_STAGE).v
SCAN_NETLISTS_riu_fabric = $(call level_dir,riu_fabric,$(SCAN_STAGE))/$(SCAN_STAGE).v
SCAN_NETLISTS_riu_top = build/riu_top/$(SCAN_STAGE).v $(SCAN_NETLISTS_riu_bank) $(SCAN_NETLISTS_riu_fabric)
scan_shift = $(PYTHON_EXE) scripts/scan_shift_sim.py $(1) $(SCAN_NETLISTS_$(1)) --out $(2) --simulator "$(SIMULATE)"

define scan_checks
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_NETLISTS_$(1)) $(call stamp,scripts/scan_shift_sim.py $(SCAN_MAP))
	@test -n "$$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	$$(call scan_shift,$(1),$$(call level_dir,$(1),$$(SCAN_STAGE))/scan_shift) --map $(SCAN_MAP)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_checks,$(level))))

.PHONY: scan-shift scan-shift-fails
scan-shift: $(addprefix scan-shift-,$(LEVELS))

# Two bad inputs at the top: the map with the ends of chains 112 and 113
# crossed, and the netlist with the middle flop of the top's own chain 112 cut
# off its scan input.
SCAN_CASES := tests/cases/scan
SCAN_CROSSED := build/riu_top/scan_map_crossed.rst

scan-shift-fails: $(SCAN_NETLISTS_riu_top) $(SCAN_MAP)
	@test -n "$(SIMULATE)" || { echo "SIMULATE is not set"; exit 1; }
	sed -f $(SCAN_CASES)/crossed_ends.sed $(SCAN_MAP) > $(SCAN_CROSSED)
	! cmp -s $(SCAN_MAP) $(SCAN_CROSSED)
	$(call expect_failure,$(call scan_shift,riu_top,build/riu_top/scan_shift_crossed) --map $(SCAN_CROSSED),scan-shift)
	grep -q "^riu_top chain 112: scan_out is 113 in the map and 112 in the netlist" $(CHECK_DIR)/scan-shift-fails.log
	grep -q "scan shift FAILED: [1-9]" $(CHECK_DIR)/scan-shift-fails.log
	mv $(CHECK_DIR)/scan-shift-fails.log $(CHECK_DIR)/scan-shift-fails-crossed.log
	$(call expect_failure,$(call scan_shift,riu_top,build/riu_top/scan_shift_cut) --map $(SCAN_MAP) --break-chain,scan-shift)
	grep -q "^broken: SI of .* in chain 112 tied low" $(CHECK_DIR)/scan-shift-fails.log
	grep -q "^chain 112 cycle [0-9]*: flop " $(CHECK_DIR)/scan-shift-fails.log
	mv $(CHECK_DIR)/scan-shift-fails.log $(CHECK_DIR)/scan-shift-fails-cut.log

# CONNECTION MAPS
# The scan chain and MBIST maps of the documents, from the final netlists and
# DEF files of every level, the fabric's from FABRIC_BUILD.
MAP_STAGE := 6_final
MAP_FOLDERS = --folder riu_fabric=$(call level_dir,riu_fabric,$(MAP_STAGE))
MAP_INPUTS = $(foreach level,$(LEVELS),$(addprefix $(call level_dir,$(level),$(MAP_STAGE))/$(MAP_STAGE),.v .def)) \
  $(call stamp,scripts/def_file.py scripts/scan_shift_sim.py)
scan_map = $(PYTHON_EXE) scripts/scan_map.py --stage $(MAP_STAGE) $(MAP_FOLDERS) --output $(1)
mbist_map = $(PYTHON_EXE) scripts/mbist_map.py --stage $(MAP_STAGE) $(MAP_FOLDERS) --platform $(PLATFORM_DIR) --output $(1)

.PHONY: scan-map mbist-map maps
scan-map: $(MAP_INPUTS) $(call stamp,scripts/scan_map.py)
	$(call scan_map,doc/scan_map.rst)

mbist-map: $(MAP_INPUTS) $(call stamp,scripts/mbist_map.py rtl/riu_mbist.sv rtl/riu_pkg.sv)
	$(call mbist_map,doc/mbist_map.rst)

maps: scan-map mbist-map
