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
