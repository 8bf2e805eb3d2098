# HAND-OFF VIEWS
# GDS, abstracts, timing views, netlists, parasitics and constraints of every
# level from its final database, in build/views/LEVEL. Each corner, and each
# mode's timing view at each corner, is a session of its own, so that each view
# gets its own corner's clock to output. The fabric's database is the one in
# FABRIC_BUILD, and each level's GDS and constraints are those of its sign-off run.
VIEW_DIR := build/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func mbist shift
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
view_build = $(call level_dir,$(1),6_final)

# The top writes its own abstract. Its timing views, like the partitions', are written for each mode, with
# the final views of the partitions that its sign-off run reads.
VIEW_FINAL = $(foreach level,$(PARTITIONS),$(addprefix $(call view_build,$(level))/final/$(level),.lef _ss.lib _ff.lib))
VIEWS_ENV_riu_top = BLOCK_LEFS="$(abspath $(filter %.lef,$(VIEW_FINAL)))" \
  BLOCK_LIBS_SS="$(abspath $(filter %_ss.lib,$(VIEW_FINAL)))" BLOCK_LIBS_FF="$(abspath $(filter %_ff.lib,$(VIEW_FINAL)))" \
  WRITE_ABSTRACT=1
VIEWS_INPUTS_riu_top = $(VIEW_FINAL)

view_files = $(addprefix $(VIEW_DIR)/$(1)/$(1),.gds .lef .v _pg.v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)))

# Constraint files of a mode, as the level's sign-off configuration lists them.
mode_sdcs = python3 -c 'import sys, tomllib; print(" ".join(next(mode["sdc"] \
  for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2])))' \
  $(call signoff_config,$(1)) $(2)

# Hard links where the file system allows, so that the merged GDS is not copied.
link_view = mkdir -p $(@D) && ln -f $(1) $@ 2> /dev/null || cp -f $(1) $@

# PARASITICS, NETLISTS AND THE TOP'S ABSTRACT
define view_corner
$(VIEW_DIR)/$(1)/$(1)_$(2).spef $(if $(filter ss,$(2)),$(VIEW_DIR)/$(1)/$(1).v $(VIEW_DIR)/$(1)/$(1)_pg.v \
  $(if $(filter riu_top,$(1)),$(VIEW_DIR)/$(1)/$(1).lef)) &: \
  $(call view_build,$(1))/6_final.odb $(call view_build,$(1))/6_final_rcx.spef \
  $(call stamp,flow/common/views.tcl flow/common/platform.tcl) $(VIEWS_INPUTS_$(1))
	$$(call pnr_stage,$(notdir $(call view_build,$(1))),flow/common/views.tcl,views_$(2),$(VIEWS_ENV_$(1)) \
	  VIEWS=$(abspath $(VIEW_DIR)/$(1)) CORNER=$(call upper,$(2)))
endef

# TIMING VIEWS
# One session for each mode and corner, from the mode's flattened constraints. The top reads the
# partitions' views of the same mode and corner.
define view_mode
$(VIEW_DIR)/$(1)/$(1)_$(2)_$(3).lib: $(call view_build,$(1))/6_final.odb $(call view_build,$(1))/6_final_rcx.spef \
    $(VIEW_DIR)/$(1)/$(1)_$(2).sdc \
    $(call stamp,flow/common/views.tcl flow/common/platform.tcl) $(VIEWS_INPUTS_$(1)) \
    $(if $(filter riu_top,$(1)),$(foreach level,$(PARTITIONS),$(VIEW_DIR)/$(level)/$(level)_$(2)_$(3).lib))
	$$(call pnr_stage,$(notdir $(call view_build,$(1))),flow/common/views.tcl,views_$(2)_$(3),$(VIEWS_ENV_$(1)) \
	  $(if $(filter riu_top,$(1)),BLOCK_LIBS_$(call upper,$(3))="$(foreach level,$(PARTITIONS),$(abspath \
	    $(VIEW_DIR)/$(level)/$(level)_$(2)_$(3).lib))") \
	  VIEWS=$(abspath $(VIEW_DIR)/$(1)) SDC=$(abspath $(VIEW_DIR)/$(1)/$(1)_$(2).sdc) MODE=$(2) CORNER=$(call upper,$(3)))
	grep -h "^timing view" $(call view_build,$(1))/logs/views_$(2)_$(3).log
endef

define view_level
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(corner))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_mode,$(1),$(mode),$(corner)))))

$(VIEW_DIR)/$(1)/$(1).gds: $(call signoff_entry,$(1),files,gds)
	$$(call link_view,$$<)

$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(1)/$(1)_$(mode).sdc): $(VIEW_DIR)/$(1)/$(1)_%.sdc: \
    $(call stamp,$(call signoff_config,$(1)) scripts/flatten_sdc.tcl $(wildcard constraints/*.sdc constraints/$(1)/*.sdc))
	mkdir -p $$(@D)
	files=$$$$($(call mode_sdcs,$(1),$$*)) && test -n "$$$$files" && \
	  for file in $$$$files; do tclsh scripts/flatten_sdc.tcl $$$$file || exit 1; done > $$@.new
	mv $$@.new $$@

.PHONY: views-$(1)
views-$(1): $(call view_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call view_level,$(level))))

# PARTITION ABSTRACTS
# The final ones of flow/common/finish.tcl, which the top was built and signed off with.
define partition_view_links
$(VIEW_DIR)/$(1)/$(1).lef: $(call view_build,$(1))/final/$(1).lef
	$$(call link_view,$$<)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_view_links,$(level))))

.PHONY: views
views: $(addprefix views-,$(LEVELS))
	@cd $(VIEW_DIR) && ls -l $(foreach level,$(LEVELS),$(level)/*) | awk '{print $$5, $$NF}'

# VIEWS AGAINST FLAT TIMING
# Worst slack of each partition port group in every mode at SS and FF, with the
# partitions timed by their views of the mode as in the top's own timing, and flat.
.PHONY: view-vs-flat
view-vs-flat: views $(call stamp,scripts/checks/flat_timing.py scripts/checks/flat_timing.tcl)
	python3 scripts/checks/flat_timing.py --router "$(PNR) -threads $(PNR_THREADS)" --platform $(PLATFORM_DIR) \
	  --folder riu_fabric=$(FABRIC_BUILD) \
	  --spef '$(VIEW_DIR)/{level}/{level}_{view}.spef' --views '$(VIEW_DIR)/{level}/{level}_{mode}_{view}.lib' \
	  --abstracts '$(VIEW_DIR)/{level}/{level}.lef' --out build/view_vs_flat --port-groups $(VIEW_DIR)/view_vs_flat.rst
