# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each prints one PASS or FAIL line.
# CHECK_STAGE=3_place runs the layout checks on the placed databases, without parasitics.
CHECK_STAGE ?= 6_final
CHECK_THREADS ?= 2
CHECK_DIR := build/checks
CHECK_CASES := tests/cases/checks
PARTITIONS ?= riu_bank riu_fabric
SLVT_MAX_PCT := 35
CHECK_PNR = $(PNR) -threads $(CHECK_THREADS)

.PHONY: checks checks-fail
checks: check-four-state check-response-window check-sram-slack check-flat-timing check-ir-split check-slvt check-maps \
  check-abstract
checks-fail: check-four-state-fails check-response-window-fails check-sram-slack-fails check-flat-timing-fails \
  check-ir-split-fails check-slvt-fails check-maps-fails budgets-table-fails scan-shift-fails check-abstract-fails \
  top-trim-fails power-split-fails

# Runs a check on a bad input and passes only where the check fails with its FAIL line.
expect_failure = mkdir -p $(CHECK_DIR) && if $(1) > $(CHECK_DIR)/$(2)-fails.log 2>&1; then \
  echo "$(2) passed a bad input, see $(CHECK_DIR)/$(2)-fails.log"; exit 1; fi; \
  grep -h "^FAIL $(2):" $(CHECK_DIR)/$(2)-fails.log

# FOUR-STATE SIMULATION
# The RTL of the design description that the top's sign-off run reads.
FOUR_STATE_DESIGN = $(basename $(notdir $(call signoff_entry,riu_top,design)))
FOUR_STATE_FILES = $(call design_files,$(FOUR_STATE_DESIGN)) tb/models/riu_sram_fault_pkg.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv tb/models/fakeregfile_64x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv scripts/checks/four_state_tb.sv
four_state = $(call sim_top,$(FOUR_STATE_FILES),four_state_tb,1)

.PHONY: check-four-state check-four-state-fails
check-four-state: $(FOUR_STATE_FILES)
	mkdir -p $(CHECK_DIR)
	$(four_state) > $(CHECK_DIR)/four-state.log 2>&1; status=$$?; grep -h "^unknown\|^PASS\|^FAIL" $(CHECK_DIR)/four-state.log; \
	  grep -q "^PASS four-state:" $(CHECK_DIR)/four-state.log && exit $$status; exit 1

check-four-state-fails: $(FOUR_STATE_FILES)
	$(call expect_failure,$(four_state) $(shell cat $(CHECK_CASES)/four_state_no_reset.args),four-state)

# RESPONSE WINDOW
# The line handler's unit testbench. It passes only when the simulator ends without error and the log's last
# line is BENCH PASS, so a run that cannot start, stops early or times out fails.
RESPONSE_WINDOW_FILES := rtl/riu_pkg.sv rtl/riu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv
RESPONSE_WINDOW_WALL_S ?= 300
response_window = ( timeout $(RESPONSE_WINDOW_WALL_S) \
  $(call sim_top,$(RESPONSE_WINDOW_FILES) $(1) tb/bank_line_tb.sv,bank_line_tb,1) > $(2) 2>&1; status=$$?; \
  grep -h "^BENCH" $(2) | head -n 20; last="$$(tail -n 1 $(2))"; \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $(2); then \
    echo "PASS response-window: $$(grep -c "^case .*: pass," $(2)) cases"; \
  else echo "FAIL response-window: exit $$status, last line: $$last"; exit 1; fi )

.PHONY: check-response-window check-response-window-fails
check-response-window: $(RESPONSE_WINDOW_FILES) rtl/bank_line.sv tb/bank_line_tb.sv
	mkdir -p $(CHECK_DIR)
	$(call response_window,rtl/bank_line.sv,$(CHECK_DIR)/response-window.log)

# The bad input is the line handler of release 2.1. It must fail on the stray fill beats and acknowledges at
# both edges, and on nothing else.
RESPONSE_WINDOW_BAD := $(CHECK_DIR)/response-window-released.log
check-response-window-fails: $(RESPONSE_WINDOW_FILES) $(CHECK_CASES)/bank_line_released.sv tb/bank_line_tb.sv
	$(call expect_failure,$(call response_window,$(CHECK_CASES)/bank_line_released.sv,$(RESPONSE_WINDOW_BAD)),response-window)
	grep -m 1 "^BENCH FAIL fill stray beat at L, .*: data write 0 is beat 3 " $(RESPONSE_WINDOW_BAD)
	grep -m 1 "^BENCH FAIL fill stray beat at L+1, .*: rewind at edge " $(RESPONSE_WINDOW_BAD)
	grep -m 1 "^BENCH FAIL ack 21 stray at L: id 21 released at edge " $(RESPONSE_WINDOW_BAD)
	grep -m 1 "^BENCH FAIL ack 42 stray at L+1: id 42 released at edge " $(RESPONSE_WINDOW_BAD)
	! grep "^BENCH FAIL \(fill first beat\|ack [0-9]* at L+2\|acks of\)" $(RESPONSE_WINDOW_BAD)

# SRAM SLACK
# Setup at SS in func mode into and out of every macro of each partition, on the clock tree from the tree
# stage on.
sram_slack = LAYOUT=$(call level_dir,$(1),$(2))/$(2).odb SDC=constraints/$(1)/func.sdc EXTRA_SDC=$(3) \
  SPEF=$(if $(filter 6_final,$(2)),$(SIGNOFF_DIR_$(1))/parasitics/SS.spef) PLATFORM_DIR=$(PLATFORM_DIR) \
  PROPAGATED=$(if $(filter 2_% 3_%,$(2)),0,1) $(CHECK_PNR) scripts/checks/sram_slack.tcl

.PHONY: check-sram-slack check-sram-slack-fails
check-sram-slack:
	mkdir -p $(CHECK_DIR)
	status=0; \
	$(foreach level,$(PARTITIONS),\
	  $(call sram_slack,$(level),$(CHECK_STAGE)) > $(CHECK_DIR)/sram-slack-$(level).log 2>&1 || status=1; \
	  sed -n '/^macro /,$$p' $(CHECK_DIR)/sram-slack-$(level).log; \
	  grep -q "^PASS sram-slack:" $(CHECK_DIR)/sram-slack-$(level).log \
	    || { status=1; tail -3 $(CHECK_DIR)/sram-slack-$(level).log; };) \
	exit $$status

# The second bad input delays the cell that drives one macro's clock pin on the final layout, which only a
# check that propagates the clock sees.
check-sram-slack-fails:
	$(call expect_failure,$(call sram_slack,riu_bank,3_place,$(CHECK_CASES)/late_clock.sdc),sram-slack)
	$(call expect_failure,$(call sram_slack,riu_bank,6_final,$(CHECK_CASES)/late_macro_clock.sdc),sram-slack)

# FLAT TIMING
# The fabric's netlist of the stage, and each level's sign-off parasitics.
flat_timing = python3 scripts/checks/flat_timing.py --router "$(CHECK_PNR)" --platform $(PLATFORM_DIR) \
  --folder riu_fabric=$(call level_dir,riu_fabric,$(1)) --stage $(1) \
  $(foreach level,$(LEVELS),--signoff $(level)=$(SIGNOFF_DIR_$(level)))

.PHONY: check-flat-timing check-flat-timing-fails
check-flat-timing:
	$(call flat_timing,$(CHECK_STAGE)) --out $(CHECK_DIR)/flat_timing_$(CHECK_STAGE)

# The second bad input is the sign-off parasitics without the bank's nets that the case names. One is a net
# inside the bank (net3740: two cells on the way to req_credit in release 2.1's netlist, a buffer's net of 29
# loads in release 2.2's), the other is the bank's half of req_credit, which only the check of the partition
# pins sees.
FLAT_CUT_DIR := $(CHECK_DIR)/flat_timing_cut_spef
cut_nets = awk -v names="$(1)" 'BEGIN { split(names, list); for (item in list) cut[list[item]] = 1 } \
  FNR == NR { if ($$1 ~ /^\*[0-9]+$$/ && $$2 in cut) ids[$$1] = 1; next } \
  $$1 == "*D_NET" { skip = ($$2 in ids) } !skip { print } skip && $$1 == "*END" { skip = 0 }' $(2) $(2) > $(3)

check-flat-timing-fails:
	$(call expect_failure,$(call flat_timing,3_place) --extra-sdc $(CHECK_CASES)/late_clock.sdc \
	  --out $(CHECK_DIR)/flat_timing_late,flat-timing)
	grep -q "negative: setup func SS" $(CHECK_DIR)/flat-timing-fails.log
	rm -rf $(FLAT_CUT_DIR)
	mkdir -p $(FLAT_CUT_DIR)
	$(foreach level,$(LEVELS),for corner in SS FF; do \
	  nets="$$(awk '$$1 == "$(level)" { print $$2 }' $(CHECK_CASES)/spef_cut_nets.txt)"; \
	  $(call cut_nets,$$nets,$(SIGNOFF_DIR_$(level))/parasitics/$$corner.spef,$(FLAT_CUT_DIR)/$(level)_$$corner.spef) \
	    || exit 1; \
	done;)
	$(call expect_failure,$(call flat_timing,6_final) --spef '$(FLAT_CUT_DIR)/{level}_{corner}.spef' \
	  --out $(CHECK_DIR)/flat_timing_cut,flat-timing)
	grep -q "u_bank0/[^ ]* ([A-Za-z0-9_]*, [0-9]* loads, unannotated)" $(CHECK_DIR)/flat-timing-fails.log
	grep -q "u_bank0/req_credit (partition side" $(CHECK_DIR)/flat-timing-fails.log

# PARTITION PORT SLACK
# Flat timing of the final layouts at every port group of every partition copy, against the partition's own
# timing under its constraints of the same mode, as the tables of the budgets document, one a partition.
# It reports and does not judge, but stops when a session, a constraint file or a figure is missing.
BUDGET_DIR := $(CHECK_DIR)/port_slack
BUDGET_SESSIONS := func_SS func_FF mbist_SS mbist_FF shift_SS shift_FF
BANK_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3
BANK_CONSTRAINTS ?= constraints/riu_bank
budget_constraints_riu_bank = $(BANK_CONSTRAINTS)
budget_constraints_riu_fabric = constraints/riu_fabric
budget_file = $(CHECK_DIR)/$(patsubst riu_%,%,$(1))_port_slack.txt
budget_spefs = - $(SIGNOFF_DIR_riu_top)/parasitics/$$corner.spef \
  $(foreach bank,$(BANK_INSTANCES),$(bank) $(SIGNOFF_DIR_riu_bank)/parasitics/$$corner.spef) \
  u_fabric $(SIGNOFF_DIR_riu_fabric)/parasitics/$$corner.spef
budget_session = env PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner TOP=$(1) $(2) \
  REPORT_STEM=$(BUDGET_DIR)/$(3) OUT=$(BUDGET_DIR)/$(3).txt \
  $(PNR) -threads $(PNR_THREADS) scripts/port_slack.tcl > $(BUDGET_DIR)/$(3).log 2>&1 \
  || { tail -5 $(BUDGET_DIR)/$(3).log; exit 1; }; \
  tail -1 $(BUDGET_DIR)/$(3).log
budget_table = PARTITION=$(1) PARTS="$(strip $(2))" TABLE=$(strip $(3)) $(PNR) -threads 1 scripts/port_slack.tcl

.PHONY: budgets-table budgets-table-fails
budgets-table:
	rm -rf $(BUDGET_DIR) $(foreach level,$(PARTITIONS),$(call budget_file,$(level)))
	mkdir -p $(BUDGET_DIR)
	for session in $(BUDGET_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  $(foreach level,$(PARTITIONS),$(call budget_session,$(level),SDC=$(budget_constraints_$(level))/$$mode.sdc \
	    EXTRA_SDC= SRAM_SDCS= PROPAGATED=1 NETLISTS=$(call level_dir,$(level),6_final)/6_final.v \
	    SPEFS="- $(SIGNOFF_DIR_$(level))/parasitics/$$corner.spef",$${session}_$(level));) \
	  $(call budget_session,riu_top,SDC=constraints/riu_top/$$mode.sdc EXTRA_SDC= \
	    SRAM_SDCS="$(foreach level,$(PARTITIONS),constraints/$(level)/sram.sdc)" PROPAGATED=1 \
	    NETLISTS="$(foreach level,$(PARTITIONS) riu_top,$(call level_dir,$(level),6_final)/6_final.v)" \
	    SPEFS="$(budget_spefs)",$$session); \
	done
	$(foreach level,$(PARTITIONS),\
	  $(call budget_table,$(level),$(foreach session,$(BUDGET_SESSIONS),$(BUDGET_DIR)/$(session)_$(level).txt \
	    $(BUDGET_DIR)/$(session).txt),$(call budget_file,$(level))) || exit 1; \
	  cat $(call budget_file,$(level));)

# The bad inputs are the figures of func SS, cut to one port a group: from run S5 with the responses of
# u_bank1 left out, and from the release 1.2 build with the fabric's own figure of rsp1_valid left out.
budgets-table-fails:
	$(call expect_failure,$(call budget_table,riu_bank,$(wildcard $(CHECK_CASES)/bank_port_slack/*.txt),\
	  $(CHECK_DIR)/bank_port_slack_bad.txt),port-slack)
	grep -q "no setup figure for rsp_\* of u_bank1 in func SS" $(CHECK_DIR)/port-slack-fails.log
	mv $(CHECK_DIR)/port-slack-fails.log $(CHECK_DIR)/port-slack-fails-bank.log
	$(call expect_failure,$(call budget_table,riu_fabric,$(wildcard $(CHECK_CASES)/fabric_port_slack/*.txt),\
	  $(CHECK_DIR)/fabric_port_slack_bad.txt),port-slack)
	grep -q "the partition's own timing in func SS has no port rsp1_valid" $(CHECK_DIR)/port-slack-fails.log
	mv $(CHECK_DIR)/port-slack-fails.log $(CHECK_DIR)/port-slack-fails-fabric.log

# IR DROP SHARES
# The top's sign-off report first, then the partitions'.
# The specification's limits give sign-off the macros' power at 1.0 GHz (4.0 mW a 256x128 array, 2.0 mW the
# others), and the 1.1 GHz grade draws 4.4 mW and 2.2 mW. The partitions' drops come from sign-off's IR check
# run alone on a copy of each partition's configuration whose limits give the grade's macro power
# (scripts/grade_config.py). The top's run draws each partition's current as its own run states it, so the
# top's drop is taken 1.1 times, a bound, since the drop is linear in the currents.
GRADE_RATIO := 1.1
GRADE_DIR := build/grade
GRADE_SIGNOFF_DIR := build/signoff_grade
ir_split = python3 scripts/checks/ir_split.py --top-scale $(GRADE_RATIO) $(1)

define grade_ir
$(GRADE_SIGNOFF_DIR)/$(1)/report.json: $(call stamp,signoff/$(1).toml signoff/$(1).limits.toml scripts/grade_config.py) \
    $(call level_dir,$(1),6_final)/6_final.def
	python3 scripts/grade_config.py $(1) $(GRADE_RATIO) $(GRADE_DIR)
	signoff run $(GRADE_DIR)/$(1).toml -j $$(SIGNOFF_JOBS) --only ir --out $(GRADE_SIGNOFF_DIR)/$(1) \
	  > $(GRADE_SIGNOFF_DIR).$(1).log 2>&1 || { tail -5 $(GRADE_SIGNOFF_DIR).$(1).log; exit 1; }
	tail -1 $(GRADE_SIGNOFF_DIR).$(1).log
endef
$(foreach level,$(PARTITIONS),$(eval $(call grade_ir,$(level))))

.PHONY: check-ir-split check-ir-split-fails
check-ir-split: $(foreach level,$(PARTITIONS),$(GRADE_SIGNOFF_DIR)/$(level)/report.json)
	$(call ir_split,$(SIGNOFF_DIR_riu_top)/report.json $(foreach level,$(PARTITIONS),$(GRADE_SIGNOFF_DIR)/$(level)/report.json))

check-ir-split-fails:
	$(call expect_failure,$(call ir_split,$(foreach level,riu_top $(PARTITIONS),$(CHECK_CASES)/ir_split/$(level).json)),ir-split)

# POWER BY SOURCE
# Each level's workload power from its sign-off run, split into the cells' groups, the macros' Liberty views
# and the limits' macro_mw that sign-off adds to each macro, and the unit's from the top with its partitions.
# It reports and does not judge, but stops when a file, a figure or a line is missing or the parts miss
# sign-off's figures. The bad inputs are the bank's report of run S12 without clock_power_mw, and its
# instances cut to the five macros and three cells of each group.
POWER_CASES := $(CHECK_CASES)/power_split
power_split = python3 scripts/power_split.py $(1)

.PHONY: power-split power-split-fails
power-split:
	$(call power_split,$(foreach level,$(LEVELS),$(SIGNOFF_DIR_$(level))) --out $(CHECK_DIR)/power_split.rst)

power-split-fails:
	$(call expect_failure,$(call power_split,$(POWER_CASES)/no_figure/riu_bank),power-split)
	grep -q "has no figure clock_power_mw" $(CHECK_DIR)/power-split-fails.log
	mv $(CHECK_DIR)/power-split-fails.log $(CHECK_DIR)/power-split-fails-figure.log
	$(call expect_failure,$(call power_split,$(POWER_CASES)/cut_instances/riu_bank),power-split)
	grep -q "clock cells 0.0014 mW from .*, sign-off's figure 1.3436 mW" $(CHECK_DIR)/power-split-fails.log

# SLVT SHARE
.PHONY: check-slvt check-slvt-fails
check-slvt:
	tclsh scripts/checks/slvt.tcl $(SLVT_MAX_PCT) $(foreach level,$(LEVELS),$(call level_dir,$(level),$(CHECK_STAGE))/$(CHECK_STAGE).v)

check-slvt-fails:
	$(call expect_failure,tclsh scripts/checks/slvt.tcl $(SLVT_MAX_PCT) $(CHECK_CASES)/slvt_heavy.v,slvt)

# CONNECTION MAPS
# Both maps are built again from the final netlists and DEF files and must equal the committed pages.
# The bad input is the scan map with the length of the bank's chain 3 changed from 260 to 262.
maps_check = python3 scripts/checks/maps.py --platform $(PLATFORM_DIR) --stage $(MAP_STAGE) $(MAP_FOLDERS) $(1)

.PHONY: check-maps check-maps-fails
check-maps: $(MAP_INPUTS) $(call stamp,scripts/scan_map.py scripts/mbist_map.py scripts/checks/maps.py)
	$(call maps_check,--out $(CHECK_DIR)/maps)

check-maps-fails: $(MAP_INPUTS)
	$(call expect_failure,$(call maps_check,--scan $(CHECK_CASES)/scan_map_length.rst --out $(CHECK_DIR)/maps_bad),maps)
	grep -q "^-3 *3 *262 " $(CHECK_DIR)/maps_bad/scan_map.diff

# FABRIC ABSTRACT
# The fabric's final abstract against the pin table of release 1.1 that its floorplan places from: the
# outline, and every pin's direction, layer and shapes, supplies included.
FABRIC_ABSTRACT = $(call level_dir,riu_fabric,6_final)/final/riu_fabric.lef
FABRIC_PIN_TABLE := flow/riu_fabric/pins.tsv
abstract_compare = python3 scripts/checks/abstract_compare.py $(FABRIC_ABSTRACT) $(1)

.PHONY: check-abstract check-abstract-fails
check-abstract: $(FABRIC_ABSTRACT)
	$(call abstract_compare,$(FABRIC_PIN_TABLE))

check-abstract-fails: $(FABRIC_ABSTRACT)
	$(call expect_failure,$(call abstract_compare,$(CHECK_CASES)/abstract/moved_pin.tsv),abstract)
	grep -q "pin fab_in_flit\[78\] shapes differ" $(CHECK_DIR)/abstract-fails.log

# BUDGET DERIVATION
# The partitions' budgets from the top's side of every port group, from the figures of make budgets-table
# (Partition budgets, "Budgets at 909 ps"). It reports and does not judge.
# BUDGET_RUNS names each run's folder of figures as RUN=FOLDER; the worst side of all counts.
BUDGET_MARGIN_PS ?= 5
BUDGET_RUNS ?= build=$(BUDGET_DIR)
.PHONY: budget-derivation
budget-derivation:
	python3 scripts/budget_derivation.py $(BUDGET_RUNS) --margin $(BUDGET_MARGIN_PS) --out $(CHECK_DIR)/budget_derivation.rst

# TOP TRIM CHECK
# The check that ends the top's trim stage, on the figures of trial K1's top before its trim (every partition
# 6.9 to 7.7 ps late at SS), cut to the clock lines and two ports a partition copy, with u_bank1's registers
# moved to 7.2 ps early at SS and the late margin of its rsp_valid to -1.5 ps.
top-trim-fails:
	$(call expect_failure,python3 scripts/top_trim.py check --ports $(CHECK_CASES)/top_trim,top-trim)
	grep -q "^miss: u_bank1 registers -7.[0-9]* ps from the top's mean at SS" $(CHECK_DIR)/top-trim-fails.log
	grep -q "^miss: u_bank1/rsp_valid late margin -1.50 ps at SS" $(CHECK_DIR)/top-trim-fails.log
