# ==========================================================================
# eco.mk   Metal-only change of the routed omp (release 1.2)
# ==========================================================================

# The RTL is frozen. A change is a patch in eco/, applied here to a copy of
# rtl/, and the layout is changed by a script on the base's routed database
# that moves, adds and removes no cell and reconnects only spare cells.
# The copy of the RTL is synthesized for the equivalence of the changed
# layout, and the bench runs on it.

ECO         := build/omp_eco
ECO_LOGS    := $(ECO)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(patsubst rtl/%,$(ECO)/rtl/%,$(RTL))

.PHONY: eco-rtl eco-synth eco-layout

$(ECO)/rtl.sum: FORCE
	$(call stamp,$(RTL) $(ECO_PATCHES))

# Each patch names its files as rtl/NAME and applies to the copy in turn.
$(ECO)/rtl/patched: $(ECO)/rtl.sum
	rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl $(ECO_LOGS)
	cp $(RTL) $(ECO)/rtl/
	for patch in $(ECO_PATCHES); do \
	    patch --directory=$(ECO) --strip=0 --forward --no-backup-if-mismatch --input=$(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO)/rtl/patched

$(ECO)/synth.sum: $(ECO)/rtl.sum FORCE
	$(call stamp,$< tools/synth.tcl $(SDC) tools/tools.mk,LANES=$(LANES))

$(ECO)/synth.v: $(ECO)/synth.sum $(ECO)/rtl/patched
	$(SYNTHESIS) $(ECO) $(LANES) $(ECO_RTL) 2>&1 | tee $(ECO_LOGS)/synth.log

# The change starts from the base's routed database.
$(ECO)/final.sum: $(BUILD)/final.sum $(ECO)/rtl.sum FORCE
	$(call stamp,$(BUILD)/final.sum $(ECO)/rtl.sum flow/metal_eco.tcl $(COMMON))

$(ECO)/final.odb: $(ECO)/final.sum $(BUILD)/final.odb
	mkdir -p $(ECO_LOGS)
	cp $(BUILD)/scan_chains.txt $(ECO)/scan_chains.txt
	BUILD_DIR=$(ECO) ECO_BASE=$(BUILD) $(LAYOUT) flow/metal_eco.tcl 2>&1 | tee $(ECO_LOGS)/metal_eco.log

eco-rtl:    $(ECO)/rtl/patched
eco-synth:  $(ECO)/synth.v
eco-layout: $(ECO)/final.odb
