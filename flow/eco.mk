# FUNCTIONAL ECO OF RELEASE 1.2
# The released RTL and bench stay as they are. The patches in eco/ apply, in name order, to a copy of
# rtl/ and tb/ under build/eco/src, which the ECO's synthesis, equivalence and sign-off read.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv))

$(ECO_SRC)/patched: $(call stamp,$(ECO_PATCHES) $(ECO_BASE_FILES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv: $(ECO_SRC)/patched ;

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# PATCHED BENCH
# Every run of the ECO'd top, in the simulator, on the patched RTL and bench. A run passes when its last
# line is BENCH PASS and no line is a BENCH FAIL.
ECO_BENCH_DIR := build/eco/bench
eco_bench = $(call simulate_top,$(addprefix $(1)/,$(shell cat tb/bench.f)),riu_tb,1)
eco_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/patched
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	$(call eco_runs,designs/riu_top_eco.json) > $(ECO_BENCH_DIR)/runs.txt
	failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(call eco_bench,$(ECO_SRC)) $$args > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
	  if tail -1 $(ECO_BENCH_DIR)/$$name.log | grep -q "^BENCH PASS" && ! grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/$$name.log; then \
	    echo "PASS $$name"; else echo "FAIL $$name, see $(ECO_BENCH_DIR)/$$name.log"; failed=1; fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; exit $$failed

# THE NEW CHECKS ON THE RELEASE RTL
# Only the bench patch is applied. The run must fail, first on the ID, then on STATUS bit 3, which stays
# low after the first dropped fill beat.
ECO_UNPATCHED := build/eco/unpatched

$(ECO_UNPATCHED)/patched: $(call stamp,eco/tb.patch $(ECO_BASE_FILES))
	rm -rf $(ECO_UNPATCHED)
	mkdir -p $(ECO_UNPATCHED)
	cp -r rtl tb $(ECO_UNPATCHED)/
	patch -d $(ECO_UNPATCHED) -p1 --no-backup-if-mismatch --quiet < eco/tb.patch || { echo "eco/tb.patch does not apply"; exit 1; }
	touch $@

.PHONY: eco-bench-fails
eco-bench-fails: $(ECO_UNPATCHED)/patched
	$(call eco_bench,$(ECO_UNPATCHED)) +test=cache_error > $(ECO_UNPATCHED)/bench.log 2>&1; \
	  if tail -1 $(ECO_UNPATCHED)/bench.log | grep -q "^BENCH PASS"; then \
	    echo "the new checks passed on the release RTL, see $(ECO_UNPATCHED)/bench.log"; exit 1; fi
	grep -m 1 "^BENCH FAIL" $(ECO_UNPATCHED)/bench.log | \
	  grep "expected op 5 status 0 data 0000000052495502, seen op 5 status 0 data 0000000052495501"
	grep -m 1 "^BENCH FAIL .*: STATUS bit 3 reads 0 after a fill beat dropped by bank 0, expected 1" $(ECO_UNPATCHED)/bench.log

# NETLIST EDIT
# Spare cells and new nets on the released fabric's routed database, before any routing.
ECO_LEVEL := riu_fabric_eco
ECO_STAGE_ENV = ECO_START=$(abspath build/riu_fabric/6_final.odb) SDC=$(abspath build/riu_fabric/1_synth.sdc)

build/riu_fabric_eco/6_1_edit.odb build/riu_fabric_eco/6_1_edit.v &: build/riu_fabric/6_final.odb \
    $(call stamp,flow/eco/status_edit.tcl)
	$(call pnr_stage,$(ECO_LEVEL),flow/eco/status_edit.tcl,6_1_edit,$(ECO_STAGE_ENV))
	cat build/riu_fabric_eco/reports/6_1_edit.rpt

# The edit is proved equal to the patched RTL before anything is routed.
build/riu_fabric_eco/6_1_edit.proved: build/riu_fabric_eco/6_1_edit.v build/eco/src/patched
	$(MAKE) eco-equivalence
	touch $@

.PHONY: eco-edit
eco-edit: build/riu_fabric_eco/6_1_edit.odb

# ROUTING OF THE TOUCHED NETS
# The router works in a scratch layout where every other net is held fixed, and only the touched nets'
# wiring is spliced into the edited DEF. The final database is read from that DEF and timed.
build/riu_fabric_eco/6_2_touched.def: build/riu_fabric_eco/6_1_edit.odb build/riu_fabric_eco/6_1_edit.proved \
    $(call stamp,flow/eco/route_touched.tcl)
	$(call pnr_stage,$(ECO_LEVEL),flow/eco/route_touched.tcl,6_2_route_touched,$(ECO_STAGE_ENV))
	grep -h "^held nets" build/riu_fabric_eco/logs/6_2_route_touched.log

build/riu_fabric_eco/6_2_spliced.def: build/riu_fabric_eco/6_2_touched.def $(call stamp,flow/eco/splice_nets.py)
	python3 flow/eco/splice_nets.py build/riu_fabric_eco/6_1_edit.def $< build/riu_fabric_eco/6_1_edit.nets $@

build/riu_fabric_eco/6_final.odb build/riu_fabric_eco/6_final.def build/riu_fabric_eco/6_final.v &: \
    build/riu_fabric_eco/6_2_spliced.def $(call stamp,flow/eco/route.tcl)
	$(call pnr_stage,$(ECO_LEVEL),flow/eco/route.tcl,6_2_route,$(ECO_STAGE_ENV))
	cat build/riu_fabric_eco/reports/6_2_route.rpt

build/riu_fabric_eco/6_final.gds: build/riu_fabric_eco/6_final.odb $(call stamp,flow/common/finish_gds.py)
	$(KLAYOUT) -zz -rd design=riu_fabric -rd def_file=build/riu_fabric_eco/6_final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$(FINISH_LEFS)" -rd gds_files="$(FINISH_CELL_GDS)" \
	  -r flow/common/finish_gds.py > build/riu_fabric_eco/logs/6_gds.log 2>&1 \
	  || { tail -20 build/riu_fabric_eco/logs/6_gds.log; exit 1; }
	tail -1 build/riu_fabric_eco/logs/6_gds.log

# PARTITION VIEWS OF THE ECO'D FABRIC
# Named as the released ones, since the top instantiates riu_fabric. One corner a session.
ECO_VIEWS := $(addprefix build/riu_fabric_eco/final/,riu_fabric.lef riu_fabric_ss.lib riu_fabric_ff.lib riu_fabric_tt.lib)

build/riu_fabric_eco/final/riu_fabric.lef build/riu_fabric_eco/final/riu_fabric_ss.lib &: \
    build/riu_fabric_eco/6_final.odb $(call stamp,flow/common/finish.tcl)
	$(call pnr_stage,$(ECO_LEVEL),flow/common/finish.tcl,6_views_ss,$(ECO_STAGE_ENV))

build/riu_fabric_eco/final/riu_fabric_ff.lib: build/riu_fabric_eco/6_final.odb $(call stamp,flow/common/finish.tcl)
	$(call pnr_stage,$(ECO_LEVEL),flow/common/finish.tcl,6_views_ff,$(ECO_STAGE_ENV) CORNER=FF)

build/riu_fabric_eco/final/riu_fabric_tt.lib: build/riu_fabric_eco/6_final.odb $(call stamp,flow/common/finish.tcl)
	$(call pnr_stage,$(ECO_LEVEL),flow/common/finish.tcl,6_views_tt,$(ECO_STAGE_ENV) CORNER=TT)

.PHONY: eco-route finish-riu_fabric_eco
eco-route: build/riu_fabric_eco/6_final.odb
finish-riu_fabric_eco: build/riu_fabric_eco/6_final.gds $(ECO_VIEWS)

# TOP WITH THE ECO'D FABRIC
# The top's own layout is the released one. Its GDS is merged again, with the ECO'd fabric's.
build/riu_top_eco/6_final.gds: build/riu_top/6_final.odb build/riu_bank/6_final.gds build/riu_fabric_eco/6_final.gds \
    build/riu_fabric_eco/final/riu_fabric.lef $(call stamp,flow/common/finish_gds.py)
	mkdir -p build/riu_top_eco/logs
	$(KLAYOUT) -zz -rd design=riu_top -rd def_file=build/riu_top/6_final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$(FINISH_LEFS) $(abspath build/riu_bank/final/riu_bank.lef build/riu_fabric_eco/final/riu_fabric.lef)" \
	  -rd gds_files="$(FINISH_CELL_GDS) build/riu_bank/6_final.gds build/riu_fabric_eco/6_final.gds" \
	  -r flow/common/finish_gds.py > build/riu_top_eco/logs/6_gds.log 2>&1 \
	  || { tail -20 build/riu_top_eco/logs/6_gds.log; exit 1; }
	tail -1 build/riu_top_eco/logs/6_gds.log

.PHONY: finish-riu_top_eco eco-layouts
finish-riu_top_eco: build/riu_top_eco/6_final.gds
eco-layouts: build/riu_fabric_eco/1_synth.v finish-riu_fabric_eco finish-riu_top_eco
