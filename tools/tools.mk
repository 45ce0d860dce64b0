# ==========================================================================
# tools.mk   Tool commands of the omp build
# ==========================================================================

THREADS      := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# --------------------------------------------------------------------------
# Synthesis, layout, equivalence and simulation
# --------------------------------------------------------------------------

SYNTHESIS    = gatesyn tools/synth.tcl
LAYOUT       = laypnr -threads $(THREADS) -no_splash -exit
REFERENCE    = gatesyn ref --top omp
EQUIVALENCE  = eqcheck --config
SIMULATOR    = poppy sim
FLOW_HOOKS  := tools/hooks

REFERENCE_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach size,512x32 512x16 64x64,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# --------------------------------------------------------------------------
# Open tools
# --------------------------------------------------------------------------

PICTURE      = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
GDS_MERGE    = klayout -zz -rx
SIGNOFF      = signoff run

# --------------------------------------------------------------------------
# Equivalence of the last ci-flow netlist
# --------------------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its working
# folder, so the job runs in the real folder behind build/ with its inputs
# one folder down. Scan is held off and the scan outputs leave both sides.
EQUIV_DIR  = $(realpath build)/omp/eqcheck
comma     := ,
empty     :=
space     := $(empty) $(empty)
EQUIV_LIBS = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(REFERENCE_LIBS))))]

.PHONY: eqcheck
eqcheck: $(BUILD)/gpl.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL) 2>&1 | tee $(LOGS)/eqcheck_ref.log
	python3 tools/strip_scan_out.py $(BUILD)/gpl.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yaml 2>&1 | tee $(EQUIV_DIR)/eqcheck.log

# --------------------------------------------------------------------------
# Commands of the project's own checks
# --------------------------------------------------------------------------

include tools/checks_tools.mk

# --------------------------------------------------------------------------
# Row synthesis
# --------------------------------------------------------------------------

# The block is read as its slow model, so the row netlist holds four omp
# cells and the row's tie cells.
ROW_SYNTHESIS = bash tools/synth_row.sh
