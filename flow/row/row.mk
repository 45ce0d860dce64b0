# ==========================================================================
# row.mk   Layout of omp_row from the block's views
# ==========================================================================

ROW        := build/row
ROW_LOGS   := $(ROW)/logs
ROW_RTL    := rtl/omp_row.sv
ROW_SDC    := constraints/omp_row_func.sdc constraints/omp_row_shift.sdc
ROW_COMMON := flow/row/common.tcl flow/row/settings.tcl flow/diodes.tcl tools/tools.mk

# The block's hand-off views, one Liberty file per corner.
ROW_BLOCK      ?= $(HANDOFF)
BLOCK_LEF      ?= $(ROW_BLOCK)/omp.lef
BLOCK_GDS      ?= $(ROW_BLOCK)/final.gds
BLOCK_LIB_SLOW ?= $(ROW_BLOCK)/omp_slow.lib
BLOCK_LIB_TYP  ?= $(ROW_BLOCK)/omp_typ.lib
BLOCK_LIB_FAST ?= $(ROW_BLOCK)/omp_fast.lib
BLOCK_VIEWS    := $(BLOCK_LEF) $(BLOCK_LIB_SLOW) $(BLOCK_LIB_FAST)

.PHONY: row-synth row-floorplan row-place row-route row-final row-clean

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# As in the block's build, a stage hangs on the sums of its inputs, the
# block's views included, and never on file dates.
define row_stamp
	@mkdir -p $(@D) $(ROW_LOGS)
	@(sha256sum $(1); echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

$(ROW)/synth.sum: FORCE
	$(call row_stamp,$(ROW_RTL) $(ROW_SDC) $(BLOCK_LIB_SLOW) tools/tools.mk)

$(ROW)/floorplan.sum: $(ROW)/synth.sum FORCE
	$(call row_stamp,$< $(BLOCK_VIEWS) flow/row/floorplan.tcl flow/row/pdn.tcl $(ROW_COMMON))

$(ROW)/place.sum: $(ROW)/floorplan.sum FORCE
	$(call row_stamp,$< flow/row/place.tcl $(ROW_COMMON))

$(ROW)/route.sum: $(ROW)/place.sum FORCE
	$(call row_stamp,$< flow/row/route.tcl $(ROW_COMMON))

$(ROW)/final.sum: $(ROW)/route.sum FORCE
	$(call row_stamp,$< $(BLOCK_GDS) flow/row/final.tcl flow/merge_gds.py $(ROW_COMMON))

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# Every tool of the row runs on four threads, beside the block's build.
$(ROW)/%: THREADS := 4
$(ROW)/%: export ROW_BUILD := $(ROW)
$(ROW)/%: export ROW_NETLIST := $(ROW)/synth.v
$(ROW)/%: export BLOCK_LEF := $(BLOCK_LEF)
$(ROW)/%: export BLOCK_LIB_SLOW := $(BLOCK_LIB_SLOW)
$(ROW)/%: export BLOCK_LIB_FAST := $(BLOCK_LIB_FAST)

# The row's netlist holds the four blocks as cells of their own Liberty.
# ROW_SYNTHESIS comes from tools/tools.mk and takes the build folder, the
# block's slow model and the RTL, and writes synth.v into the folder.
$(ROW)/synth.v: $(ROW)/synth.sum $(BLOCK_LIB_SLOW)
	@test -n "$(ROW_SYNTHESIS)" || { echo "ROW_SYNTHESIS is not set by tools/tools.mk"; exit 1; }
	$(ROW_SYNTHESIS) $(ROW) $(BLOCK_LIB_SLOW) $(ROW_RTL) 2>&1 | tee $(ROW_LOGS)/synth.log

$(ROW)/floorplan.odb: $(ROW)/floorplan.sum $(ROW)/synth.v $(BLOCK_VIEWS)
	$(LAYOUT) flow/row/floorplan.tcl 2>&1 | tee $(ROW_LOGS)/floorplan.log

$(ROW)/place.odb: $(ROW)/place.sum $(ROW)/floorplan.odb
	$(LAYOUT) flow/row/place.tcl 2>&1 | tee $(ROW_LOGS)/place.log

$(ROW)/route.odb: $(ROW)/route.sum $(ROW)/place.odb
	$(LAYOUT) flow/row/route.tcl 2>&1 | tee $(ROW_LOGS)/route.log

$(ROW)/final.odb: $(ROW)/final.sum $(ROW)/route.odb
	$(LAYOUT) flow/row/final.tcl 2>&1 | tee $(ROW_LOGS)/final.log

# The final stage writes both. Without a recipe of their own, make keeps
# their old dates and leaves the GDS for the next call.
$(ROW)/final.def $(ROW)/final.v: $(ROW)/final.odb
	@test $@ -nt $(ROW)/route.odb || { echo "$@ is older than the routed row"; exit 1; }

$(ROW)/final.gds: $(ROW)/final.def $(BLOCK_GDS)
	$(GDS_MERGE) -rd def_file=$(ROW)/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(abspath $(BLOCK_LEF))" \
	    -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(abspath $(BLOCK_GDS))" \
	    -r flow/merge_gds.py 2>&1 | tee $(ROW_LOGS)/gds.log

row-synth:     $(ROW)/synth.v
row-floorplan: $(ROW)/floorplan.odb
row-place:     $(ROW)/place.odb
row-route:     $(ROW)/route.odb
row-final:     $(ROW)/final.gds

row-clean:
	rm -rf $(ROW)

FORCE:
