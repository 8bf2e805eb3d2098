# LAYOUT FLOW
# Floorplan with the power grid, scan flop swap, placement, and the partitions'
# abstracts for the top. Each stage saves a database and a DEF under build/LEVEL.
PNR_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ABSTRACT_STAGE ?= 3_place
PYTHON_EXE ?= python3
PARTITIONS := riu_bank riu_fabric

FLOORPLAN_COMMON := flow/common/platform.tcl flow/common/floorplan.tcl flow/common/scan.tcl
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef build/$(level)/$(level)_ss.lib)

pnr_env = FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS=$(abspath build/$(1)) REPORTS=$(abspath build/$(1)/reports) \
  NETLIST=$(abspath build/$(1)/1_synth.v) SDC=$(abspath build/$(1)/1_synth.sdc) \
  ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
  $(if $(filter riu_top,$(1)),BLOCK_LEFS="$(foreach level,$(PARTITIONS),$(abspath build/$(level)/$(level).lef))" \
    BLOCK_LIBS_SS="$(foreach level,$(PARTITIONS),$(abspath build/$(level)/$(level)_ss.lib))" \
    BLOCK_LIBS_FF="$(foreach level,$(PARTITIONS),$(abspath build/$(level)/$(level)_ff.lib))")

# Runs one stage script of a level and shows the end of its log if it fails.
pnr_stage = mkdir -p build/$(1)/reports build/$(1)/logs && \
  env $(call pnr_env,$(1)) $(4) $(PNR) -threads $(PNR_THREADS) $(abspath $(2)) > build/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 build/$(1)/logs/$(3).log; exit 1; }

define layout_level
build/$(1)/2_1_floorplan.odb: build/$(1)/1_synth.v $(call stamp,flow/$(1)/floorplan.tcl $(FLOORPLAN_COMMON) \
    $(filter-out flow/$(1)/floorplan.tcl flow/$(1)/drc_markers.tsv,$(wildcard flow/$(1)/*.tcl flow/$(1)/*.tsv))) $(if $(filter riu_top,$(1)),$(PARTITION_VIEWS))
	$$(call pnr_stage,$(1),flow/$(1)/floorplan.tcl,2_1_floorplan)
	cat build/$(1)/reports/2_floorplan.rpt

build/$(1)/2_floorplan.odb: build/$(1)/2_1_floorplan.odb $(call stamp,flow/common/scan_swap.tcl)
	$$(call pnr_stage,$(1),flow/common/scan_swap.tcl,2_2_scan_swap)
	cat build/$(1)/reports/2_scan_swap.rpt

build/$(1)/3_1_global_place.odb: build/$(1)/2_floorplan.odb $(call stamp,flow/common/global_place.tcl)
	$$(call pnr_stage,$(1),flow/common/global_place.tcl,3_1_global_place)

build/$(1)/3_place.odb: build/$(1)/3_1_global_place.odb $(call stamp,flow/common/detail_place.tcl flow/common/spares.tcl)
	$$(call pnr_stage,$(1),flow/common/detail_place.tcl,3_2_detail_place)
	cat build/$(1)/reports/3_place.rpt

build/$(1)/3_place.def build/$(1)/3_place.v: build/$(1)/3_place.odb

build/$(1)/$(1).png: build/$(1)/3_place.def $(call stamp,scripts/layout_picture.py)
	$$(PYTHON_EXE) scripts/layout_picture.py build/$(1)/3_place.def $$@ \
	  $(if $(filter riu_top,$(1)),$(foreach level,$(PARTITIONS),--lef build/$(level)/$(level).lef))

.PHONY: floorplan-$(1) place-$(1) picture-$(1)
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb
picture-$(1): build/$(1)/$(1).png
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# PARTITION VIEWS
# The abstract with the slow corner timing view, and the fast corner view, each
# written in a session of its own.
define partition_views
build/$(1)/$(1).lef build/$(1)/$(1)_ss.lib &: build/$(1)/$(ABSTRACT_STAGE).odb $(call stamp,flow/common/abstract.tcl)
	$$(call pnr_stage,$(1),flow/common/abstract.tcl,abstract_ss,CORNER=SS)

build/$(1)/$(1)_ff.lib: build/$(1)/$(ABSTRACT_STAGE).odb $(call stamp,flow/common/abstract.tcl)
	$$(call pnr_stage,$(1),flow/common/abstract.tcl,abstract_ff,CORNER=FF)

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_ss.lib build/$(1)/$(1)_ff.lib
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

.PHONY: floorplan place layout-pictures
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
layout-pictures: $(addprefix picture-,$(LEVELS))

# FLOW CHECKS
# Constraints that match nothing, unconstrained endpoints, illegal macros and unconnected supply pins, on
# the stitched placement. The second target passes only if the checks fail on a constraint file that names
# a missing port.
define flow_checks
.PHONY: flow-checks-$(1)
flow-checks-$(1): build/$(1)/3_stitch.odb flow/common/flow_checks.tcl
	$$(call pnr_stage,$(1),flow/common/flow_checks.tcl,flow_checks,CHECK_STAGE=3_stitch)
	cat build/$(1)/reports/3_stitch_flow_checks.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call flow_checks,$(level))))

# Two bad inputs on the bank's stitched placement: a constraint file that names a missing port, and one
# that leaves exactly one output free.
flow_check_case = env $(call pnr_env,riu_bank) REPORTS=$(abspath build/flow_checks_fail) CHECK_STAGE=3_stitch \
  SDC=$(abspath tests/cases/flow/$(1).sdc) $(PNR) -threads $(PNR_THREADS) $(abspath flow/common/flow_checks.tcl) \
  > build/flow_checks_fail/$(1).log 2>&1

.PHONY: flow-checks-fail
flow-checks-fail: build/riu_bank/3_stitch.odb flow/common/flow_checks.tcl \
    tests/cases/flow/missing_port.sdc tests/cases/flow/one_free_output.sdc
	mkdir -p build/flow_checks_fail
	if $(call flow_check_case,missing_port); then \
	  echo "flow checks passed a constraint file that names a missing port"; exit 1; fi
	grep "FAIL constraint matches nothing" build/flow_checks_fail/missing_port.log
	if $(call flow_check_case,one_free_output); then \
	  echo "flow checks passed a constraint file that leaves one output free"; exit 1; fi
	grep -x "FAIL unconstrained endpoints: 1" build/flow_checks_fail/one_free_output.log
