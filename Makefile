# ==========================================================================
# Makefile   Build of the omp block from RTL to GDS
# ==========================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := all

BUILD  := build/omp
# The layout handed off. Release 1.2 handed off its metal-only change
# (build/omp_eco); from release 2.0 it is the base again, and the metal-only
# stage stays in flow/eco/eco.mk for the next fix.
HANDOFF := $(BUILD)
LOGS   := $(BUILD)/logs
LANES  ?= 4
RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/omp.json'))['files']))")
SDC    := constraints/omp_func.sdc constraints/omp_shift.sdc constraints/omp_electrical.sdc

include tools/tools.mk
include flow/eco/eco.mk
include flow/row/row.mk
include scripts/checks.mk

COMMON := flow/common.tcl flow/settings.tcl flow/diodes.tcl tools/tools.mk $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))

export BUILD_DIR  := $(BUILD)
export NETLIST    := $(BUILD)/synth.v
export FLOW_HOOKS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan grid gpl spares place cts grt route eco finish gds picture \
        views handoff signoff lanes2 ci-flow early clean FORCE

all: $(BUILD)/final.gds $(BUILD)/layout.png $(BUILD)/final_shift.summary

$(BUILD)/gpl.v $(BUILD)/gpl.def: $(BUILD)/gpl.odb

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and is rewritten only when they
# change. Stages hang on stamps, never on source dates, so a checkout laid
# anew rebuilds nothing that is already up to date.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(SDC) tools/tools.mk,LANES=$(LANES))

$(BUILD)/floorplan.sum: $(BUILD)/synth.sum FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON))

$(BUILD)/scan.sum: $(BUILD)/floorplan.sum FORCE
	$(call stamp,$< flow/scan_replace.tcl $(COMMON))

$(BUILD)/grid.sum: $(BUILD)/scan.sum FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON))

$(BUILD)/gpl.sum: $(BUILD)/grid.sum FORCE
	$(call stamp,$< flow/gpl.tcl flow/scan_stitch.tcl $(COMMON))

$(BUILD)/spares.sum: $(BUILD)/gpl.sum FORCE
	$(call stamp,$< flow/spares.tcl $(COMMON))

$(BUILD)/place.sum: $(BUILD)/spares.sum FORCE
	$(call stamp,$< flow/place.tcl $(COMMON))

$(BUILD)/cts.sum: $(BUILD)/place.sum FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_report.tcl $(COMMON))

$(BUILD)/cts_shift.sum: $(BUILD)/cts.sum FORCE
	$(call stamp,$< flow/hold_shift.tcl $(COMMON))

$(BUILD)/grt.sum: $(BUILD)/cts_shift.sum FORCE
	$(call stamp,$< flow/grt.tcl flow/clock_report.tcl $(COMMON))

$(BUILD)/route.sum: $(BUILD)/grt.sum FORCE
	$(call stamp,$< flow/drt.tcl $(COMMON))

$(BUILD)/eco.sum: $(BUILD)/route.sum FORCE
	$(call stamp,$< flow/eco.tcl $(COMMON))

$(BUILD)/final.sum: $(BUILD)/eco.sum FORCE
	$(call stamp,$< flow/finish.tcl flow/clock_report.tcl $(COMMON))

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTHESIS) $(BUILD) $(LANES) $(RTL) 2>&1 | tee $(LOGS)/synth.log

# The two-lane trial is counted beside the main netlist and never laid out.
lanes2:
	@mkdir -p $(BUILD)/lanes2
	$(SYNTHESIS) $(BUILD)/lanes2 2 $(RTL) 2>&1 | tee $(BUILD)/lanes2/synth.log

# --------------------------------------------------------------------------
# Layout stages, one database each
# --------------------------------------------------------------------------

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum $(BUILD)/synth.v
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/scan.odb: $(BUILD)/scan.sum $(BUILD)/floorplan.odb
	$(LAYOUT) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/grid.odb: $(BUILD)/grid.sum $(BUILD)/scan.odb
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/grid.log

$(BUILD)/gpl.odb: $(BUILD)/gpl.sum $(BUILD)/grid.odb
	$(LAYOUT) flow/gpl.tcl 2>&1 | tee $(LOGS)/gpl.log

$(BUILD)/spares.odb: $(BUILD)/spares.sum $(BUILD)/gpl.odb
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(LOGS)/spares.log

$(BUILD)/place.odb: $(BUILD)/place.sum $(BUILD)/spares.odb
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(BUILD)/cts.odb: $(BUILD)/cts.sum $(BUILD)/place.odb
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/cts_shift.odb: $(BUILD)/cts_shift.sum $(BUILD)/cts.odb
	$(LAYOUT) flow/hold_shift.tcl 2>&1 | tee $(LOGS)/cts_shift.log

$(BUILD)/grt.odb: $(BUILD)/grt.sum $(BUILD)/cts_shift.odb
	$(LAYOUT) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log

$(BUILD)/route.odb: $(BUILD)/route.sum $(BUILD)/grt.odb
	$(LAYOUT) flow/drt.tcl 2>&1 | tee $(LOGS)/route.log

# The last repairs run on the routed database in every build, and change
# nothing when nothing is left to repair.
$(BUILD)/eco_func.odb: $(BUILD)/eco.sum $(BUILD)/route.odb
	ECO_MODE=func $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_func.log

$(BUILD)/eco.odb: $(BUILD)/eco.sum $(BUILD)/eco_func.odb
	ECO_MODE=shift $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_shift.log

$(BUILD)/final.odb: $(BUILD)/final.sum $(BUILD)/eco.odb
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final.spef: $(BUILD)/final.odb

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
grid:      $(BUILD)/grid.odb
gpl:       $(BUILD)/gpl.odb
spares:    $(BUILD)/spares.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
grt:       $(BUILD)/grt.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
finish:    $(BUILD)/final.odb
gds:       $(BUILD)/final.gds
picture:   $(BUILD)/layout.png

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

VIEW_CORNERS := slow typ fast
view_files    = $(1)/omp.lef $(foreach corner,$(VIEW_CORNERS),$(1)/omp_$(corner).lib) $(1)/omp.pins
VIEW_FILES   := $(call view_files,$(HANDOFF))

# The stages after the routed layout are the same for the base and for its
# metal-only change. Arguments: the layout's folder. Its final.sum stamps
# the routed layout, and final.odb, final.def and final.spef are in it.
#
# The tool's first comment line is taken off the views, so the committed
# copies name no tool. The models are written from the functional
# constraints without the port driving cell, which names the slow library
# and would count into every input arc.
define finished_layout

$(1)/views.sum: $(1)/final.sum FORCE
	$$(call stamp,$$< flow/views.tcl flow/abstract.tcl scripts/pin_order.py constraints/omp_func.sdc constraints/omp_electrical.sdc flow/settings.tcl tools/tools.mk)

$(1)/shift.sum: $(1)/final.sum FORCE
	$$(call stamp,$$< flow/shift_report.tcl $$(COMMON))

$(1)/gds.sum: $(1)/final.sum FORCE
	$$(call stamp,$$< flow/merge_gds.py)

$(1)/picture.sum: $(1)/final.sum FORCE
	$$(call stamp,$$< flow/picture.tcl)

$(1)/final.def $(1)/final.v $(1)/final.sdc $(1)/final.spef: $(1)/final.odb

$(1)/final_shift.summary: $(1)/shift.sum $(1)/final.odb
	BUILD_DIR=$(1) $$(LAYOUT) flow/shift_report.tcl 2>&1 | tee $(1)/logs/shift_report.log

$(1)/final_shift.sdc: $(1)/final_shift.summary

$(1)/final.gds: $(1)/gds.sum $(1)/final.def
	$$(GDS_MERGE) -rd def_file=$(1)/final.def -rd out_file=$$@ \
	    -rd tech_file=$$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$$(PLATFORM_DIR)/lef/sg13g2_tech.lef $$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(foreach size,512x32 512x16 64x64,$$(SRAM_DIR)/lef/RM_IHPSG13_1P_$$(size)_c2_bm_bist.lef)" \
	    -rd gds_files="$$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(foreach size,512x32 512x16 64x64,$$(SRAM_DIR)/gds/RM_IHPSG13_1P_$$(size)_c2_bm_bist.gds)" \
	    -r flow/merge_gds.py 2>&1 | tee $(1)/logs/gds.log

$(1)/layout.png: $(1)/picture.sum $(1)/final.def
	PICTURE_DEF=$(1)/final.def PICTURE_PNG=$$@ $$(PICTURE) flow/picture.tcl 2>&1 | tee $(1)/logs/picture.log

$(1)/views.sdc: $(1)/views.sum
	grep -v '^set_driving_cell' constraints/omp_electrical.sdc > $(1)/views_electrical.sdc
	sed -e 's|constraints/omp_electrical.sdc|$(1)/views_electrical.sdc|' constraints/omp_func.sdc > $$@
	grep -q 'source $(1)/views_electrical.sdc' $$@
	! grep -q 'set_driving_cell' $$@ $(1)/views_electrical.sdc

$(1)/omp_%.lib $(1)/final_%.spef: $(1)/views.sum $(1)/final.odb $(1)/views.sdc
	BUILD_DIR=$(1) VIEW_CORNER=$$* VIEW_SDC=$(1)/views.sdc $$(LAYOUT) flow/views.tcl 2>&1 | tee $(1)/logs/views_$$*.log
	sed -i '1{/generated-by:/d}' $(1)/omp_$$*.lib

$(1)/omp.lef: $(1)/views.sum $(1)/final.odb
	BUILD_DIR=$(1) $$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(1)/logs/abstract.log
	sed -i '1{/generated-by:/d}' $$@

$(1)/omp.pins: $(1)/omp.lef scripts/pin_order.py
	python3 scripts/pin_order.py $(1)/omp.lef $$@

endef

$(eval $(call finished_layout,$(BUILD)))
$(eval $(call finished_layout,$(ECO)))

# The spare map of a finished layout, for the next metal-only change,
# written by the spare map check.
define spare_map
$(1)/omp_spares.csv: $(1)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(1)/final.def --lef $$(KIT_LEFS) --types $$(SPARE_TYPES) \
	    $$(SPARE_BOUNDS) --map $$@ --work $(1)/spare_map \
	    > $(1)/logs/spare_map.log 2>&1 || { tail -n 20 $(1)/logs/spare_map.log; exit 1; }
endef

$(eval $(call spare_map,$(BUILD)))
$(eval $(call spare_map,$(ECO)))

# The release folder holds every view of the hand-off layout under the name that the integrator reads, with its
# SHA-256 sum. The tool's header lines are taken off the constraints and the
# parasitics, so no view names a tool.
RELEASE := $(HANDOFF)/release

views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/final_$(corner).spef) \
       $(HANDOFF)/final.v $(HANDOFF)/final.sdc $(HANDOFF)/final_shift.sdc $(HANDOFF)/final.gds \
       $(HANDOFF)/omp_spares.csv
	@for view in $(VIEW_FILES); do \
	    test $$(stat -c %s $$view) -lt 2097152 || { echo "$$view is 2 MB or larger"; exit 1; }; \
	done
	rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	cp $(HANDOFF)/final.gds $(RELEASE)/omp.gds
	cp $(HANDOFF)/omp.lef $(HANDOFF)/omp.pins $(HANDOFF)/omp_spares.csv $(RELEASE)/
	cp $(HANDOFF)/final.v $(RELEASE)/omp.v
	cp $(HANDOFF)/final.sdc $(RELEASE)/omp_func.sdc
	cp $(HANDOFF)/final_shift.sdc $(RELEASE)/omp_shift.sdc
	for corner in $(VIEW_CORNERS); do \
	    cp $(HANDOFF)/omp_$$corner.lib $(RELEASE)/ && \
	    cp $(HANDOFF)/final_$$corner.spef $(RELEASE)/omp_$$corner.spef || exit 1; \
	done
	sed -i '1{/generated-by:/d}' $(RELEASE)/omp_func.sdc $(RELEASE)/omp_shift.sdc
	sed -i -e 's/^\*PROGRAM .*/*PROGRAM "omp layout flow"/' -e 's/^\*VERSION .*/*VERSION "final"/' \
	    $(RELEASE)/omp_*.spef
	! grep -l 'generated-by' $(RELEASE)/*.sdc $(RELEASE)/*.lib $(RELEASE)/*.lef $(RELEASE)/*.pins
	cd $(RELEASE) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	@cat $(RELEASE)/SHA256SUMS

# The README's picture is drawn at 800 pixels, so that the committed copy
# stays well under 2 MB.
$(HANDOFF)/layout_doc.png: $(HANDOFF)/picture.sum $(HANDOFF)/final.def
	PICTURE_DEF=$(HANDOFF)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE) flow/picture.tcl \
	    2>&1 | tee $(HANDOFF)/logs/picture_doc.log

# The committed copies in views/ and the README's picture are renewed only
# here, so sign-off can compare the views with those of the last build.
handoff: views $(HANDOFF)/layout_doc.png
	mkdir -p views
	cp $(VIEW_FILES) $(HANDOFF)/omp_spares.csv views/
	cp $(HANDOFF)/layout_doc.png doc/layout.png

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every level is built from the checkout first: the block with its spare
# cells and the row on its views. The two configurations are judged one
# after the other, then the project's own checks of the block and of the
# row side by side, and every part runs even when an earlier one fails.
# SIGNOFF_ARGS takes the run's options, such as --record.
SIGNOFF_ARGS ?= -j 8

signoff: all views row-final
	status=0; \
	$(SIGNOFF) signoff/omp.toml $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) signoff/omp_row.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --output-sync=target -j 2 check-block check-row || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Synthesis, scan, floorplan, grid and global placement, then the checks
# that hold the placed design to its constraints, macros and supplies.
ci-flow: $(BUILD)/gpl.odb
	$(LAYOUT) flow/ci_check.tcl 2>&1 | tee $(LOGS)/ci_check.log

early: $(BUILD)/gpl.odb
	$(SIGNOFF) signoff/omp.toml --early $(BUILD)/gpl.def

clean:
	rm -rf $(BUILD)

FORCE:
