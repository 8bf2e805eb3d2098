LEVELS := riu_bank riu_fabric riu_top

# RELEASE LEVELS
# The checks, maps and views read the final layouts in the folders and the sign-off runs named below. Another
# build of the fabric's final layout, with the runs that signed it and the top off, can be named instead.
FABRIC_BUILD ?= build/riu_fabric
SIGNOFF_DIR_riu_bank ?= build/signoff/riu_bank
SIGNOFF_DIR_riu_fabric ?= build/signoff/riu_fabric
SIGNOFF_DIR_riu_top ?= build/signoff/riu_top

# Folder of a level's stage, and the sign-off configuration of its run, from which the top's design
# description and GDS and each level's mode constraints are taken.
level_dir = $(if $(and $(filter riu_fabric,$(1)),$(filter 6_final,$(2))),$(FABRIC_BUILD),build/$(1))
signoff_config = signoff/$(notdir $(SIGNOFF_DIR_$(1))).toml
signoff_entry = $(shell python3 -c 'import sys, tomllib; entry = tomllib.load(open(sys.argv[1], "rb")); \
  print(entry[sys.argv[2]] if len(sys.argv) < 4 else entry[sys.argv[2]][sys.argv[3]])' $(call signoff_config,$(1)) $(2) $(3))

# DESIGN FILES
# Source lists come from designs/LEVEL.json, with their patterns expanded in order.
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(match for name in json.load(open(sys.argv[1]))["files"] for match in (sorted(glob.glob(name)) or [name])))' designs/$(1).json)

.PHONY: all
all: synth

# CONTENT STAMPS
# A stage depends on the stamps of the files that it reads. A stamp is rewritten only when its file's
# content changes, so a stage is redone when what it reads changes and not when a date moves.
stamp = $(patsubst %,build/stamps/%.md5,$(1))

build/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# A level's design description without its bench, so that a change of the bench alone does not redo
# synthesis and layout.
build/stamps/designs/%.synth: designs/%.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design.pop("bench", None); \
	  print(json.dumps(design, sort_keys=True))' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks/checks.mk

# EARLY SIGN-OFF
# Constraints of every level against its limits, on its stitched placement.
EARLY_riu_bank ?= build/riu_bank/3_stitch.def
EARLY_riu_fabric ?= build/riu_fabric/3_stitch.def
EARLY_riu_top ?= build/riu_top/3_stitch.def

define early_level
.PHONY: early-$(1)
early-$(1): $$(EARLY_$(1))
	signoff run signoff/$(1).toml -j 4 --early $$(EARLY_$(1)) --out build/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

.PHONY: early
early: $(addprefix early-,$(LEVELS))

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	.ci/run

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, partitions first and side by side
# under make -j2, then the project's own checks. A level's failure does not stop the others; the target
# fails at the end.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := $(LEVELS)

.PHONY: layouts signoff $(addprefix signoff-,$(LEVELS))
layouts:
	$(MAKE) finish-riu_bank finish-riu_fabric
	$(MAKE) finish-riu_top

signoff-riu_bank signoff-riu_fabric: layouts
signoff-riu_top: layouts signoff-riu_bank signoff-riu_fabric
$(addprefix signoff-,$(LEVELS)):
	mkdir -p build/signoff
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(@:signoff-%=%) \
	  > build/signoff/$(@:signoff-%=%).log 2>&1; echo $$? > build/signoff/$(@:signoff-%=%).status
	tail -1 build/signoff/$(@:signoff-%=%).log

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  test "$$(cat build/signoff/$$level.status)" = 0 || failed=1; \
	done; \
	$(MAKE) -k checks scan-shift SCAN_STAGE=6_final || failed=1; \
	exit $$failed

# PICTURES
# The routed top for the README, and the top's static IR drop per rail from its sign-off run, red at
# the top's share of the limit.
.PHONY: pictures
pictures: build/riu_top/6_final.def
	$(PYTHON_EXE) scripts/layout_picture.py build/riu_top/6_final.def doc/pictures/riu_top_routed.png \
	  $(foreach level,$(PARTITIONS),--lef build/$(level)/final/$(level).lef)
	python3 scripts/ir_map.py $(SIGNOFF_DIR_riu_top)/ir/VDD.voltage.csv doc/pictures/riu_top_ir_VDD.png \
	  --def build/riu_top/6_final.def
	python3 scripts/ir_map.py $(SIGNOFF_DIR_riu_top)/ir/VSS.voltage.csv doc/pictures/riu_top_ir_VSS.png \
	  --def build/riu_top/6_final.def --ground
