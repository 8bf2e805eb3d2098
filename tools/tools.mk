# LIBRARIES
# Slow corner, LVT and RVT. The SRAM views are in ns, so they come last and the cells set the units in ps.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
export SYNTH_LIBERTY := $(SLOW_LIBS) $(MACRO_LIBS)

# INSTALLED TOOLS
.PHONY: tools-check
tools-check:
	gatesyn --version
	laypnr --version
	eqcheck --version
	poppy --version

# LAYOUT
PNR ?= laypnr -exit

# SIMULATION
# A four-state run that compiles and starts at once: files, top module, seed.
SIM ?= poppy sim
# The scan shift runs pin the simulator's threads, so that runs repeat.
SIMULATE ?= $(SIM) --threads 4 --build-threads 4
sim_top = $(SIM) $(1) --top $(2) --seed $(3)
simulate_top = $(SIMULATE) $(1) --top $(2) --seed $(3)

# SYNTHESIS
# Eight threads for one run, four each where two run side by side.
SYNTH_THREADS ?= 8
SYNTH_BOXES_riu_top := riu_bank riu_fabric

define synth_level
build/$(1)/1_synth.v: build/stamps/designs/$(1).synth \
    $(call stamp,tools/synth.tcl $(call design_files,$(1)) $(wildcard constraints/*.sdc constraints/$(1)/*.sdc))
	mkdir -p build/$(1)
	tclsh scripts/flatten_sdc.tcl constraints/$(1)/flow.sdc > build/$(1)/1_synth.sdc
	gatesyn tools/synth.tcl $(1) build/$(1) $$(SYNTH_THREADS) constraints/$(1)/flow.sdc "$(SYNTH_BOXES_$(1))" \
	  $(call design_files,$(1)) > build/$(1)/synth.log 2>&1 || { tail -20 build/$(1)/synth.log; exit 1; }
	grep -h "FLOW-040" build/$(1)/synth.log
	tclsh scripts/vt_share.tcl build/$(1)/1_synth.v $(1) 35 > build/$(1)/synth_vt.txt
	cat build/$(1)/synth_vt.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/1_synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below. Scan outputs leave both sides, and scan_en is held at 0.
# EQUIV_RESET ("PORT CYCLES") starts both designs from a reset held low for that many cycles.
EQUIV_LEVEL ?= riu_bank
EQUIV_NETLIST ?= build/$(EQUIV_LEVEL)/3_stitch.v
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 4
EQUIV_DIR ?= build/$(EQUIV_LEVEL)/equivalence
# The layout's setup repair may take SLVT cells, so the check reads the SLVT views beside synthesis's own.
EQUIV_LIBS := $(SLOW_LIBS) $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_SLVT_SS_nldm_211120.lib.gz \
  INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  SEQ_SLVT_SS_nldm_220123.lib) $(MACRO_LIBS)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) build/$(EQUIV_LEVEL)/1_synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(EQUIV_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(call design_files,$(EQUIV_LEVEL)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/drop_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r build/$(EQUIV_LEVEL)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|TOP|$(EQUIV_LEVEL)|; s|LIBERTY|$(EQUIV_LIBERTY)|; s|WALL|$(EQUIV_WALL_S)|; s|THREADS|$(EQUIV_THREADS)|" \
	  tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	$(if $(EQUIV_RESET),printf 'reset: {%s: 0}\nreset_cycles: %s\n' $(EQUIV_RESET) >> $(EQUIV_DIR)/job.yaml)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out; exit $$status
