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
