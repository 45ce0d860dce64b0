# ==========================================================================
# checks.mk   Targets of the project's own checks
# ==========================================================================

.PHONY: check-block check-block-eco check-row ci reset-tests

# --------------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------------

SRAM_SIZES := 512x32 512x16 64x64
KIT_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

# Cell and SRAM Liberty of one corner, from the two names of its condition.
kit_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
           $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(2).lib)

SLOW_LIBS := $(call kit_libs,slow_1p08V_125C,slow_1p08V_125C)
TYP_LIBS  := $(call kit_libs,typ_1p20V_25C,typ_1p20V_25C)
FAST_LIBS := $(call kit_libs,fast_1p32V_m40C,fast_1p32V_m55C)
CORNERS   := slow typ fast

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach size,$(SRAM_SIZES),$(SRAM_DIR)/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# A layout with one SPEF a corner uses it, and otherwise the single one.
corner_spef = $(firstword $(wildcard $(1)/final_$(2).spef) $(1)/final.spef)

# --------------------------------------------------------------------------
# Check runner
# --------------------------------------------------------------------------

# Runs one check into FOLDER/NAME.log, prints its verdict and keeps a tally
# in FOLDER/results. Arguments are the folder, the name and the command.
define run_check
	@mkdir -p $(1)
	@start=$$(date +%s); \
	if ( $(3) ) > $(1)/$(2).log 2>&1; then \
	    echo "PASS $(2) ($$(( $$(date +%s) - start )) s)"; echo "pass $(2)" >> $(1)/results; \
	else \
	    echo "FAIL $(2) ($$(( $$(date +%s) - start )) s, log $(1)/$(2).log)"; \
	    tail -n 8 $(1)/$(2).log | sed 's/^/    /'; \
	    echo "fail $(2)" >> $(1)/results; \
	fi
endef

define tally
	@passed=$$(grep -c '^pass' $(1)/results); failed=$$(grep -c '^fail' $(1)/results); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

# ==========================================================================
# Block
# ==========================================================================

# The checks judge the layout in LAYOUT_DIR: the base by default, and a
# metal-only change (build/omp_eco) through check-block-eco.
LAYOUT_DIR ?= $(BUILD)
CHECK_DIR  ?= build/checks/omp
BENCH_DIR  := $(CHECK_DIR)/bench
FINAL_DEF  := $(LAYOUT_DIR)/final.def
FINAL_V    := $(LAYOUT_DIR)/final.v
FINAL_SDC  := $(LAYOUT_DIR)/final.sdc

# --------------------------------------------------------------------------
# Layout and clock tree
# --------------------------------------------------------------------------

FLOORPLAN_CHECK = python3 scripts/floorplan.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
    --routed --legalized --after-cts --scan --work $(CHECK_DIR)/floorplan

# The caps bind at the slow corner; the typical and fast trees are held to
# the same caps so that no corner goes unmeasured. Each SRAM clock pin must
# lead its capture registers by 0 to 0.2 ns at every corner. The final SDC
# names the slow library in its drivers, so the other corners read the
# views' SDC, which has none.
clock_tree_check = python3 scripts/clock_tree.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
    --liberty $(2) --sdc $(3) --spef $(call corner_spef,$(LAYOUT_DIR),$(1)) \
    --capture-register 'rdata_q*' --capture-lead 0 0.2 \
    --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/clock_tree_$(1)
CLOCK_TREE_CHECK      = $(call clock_tree_check,slow,$(SLOW_LIBS),$(FINAL_SDC))
CLOCK_TREE_TYP_CHECK  = $(call clock_tree_check,typ,$(TYP_LIBS),$(LAYOUT_DIR)/views.sdc)
CLOCK_TREE_FAST_CHECK = $(call clock_tree_check,fast,$(FAST_LIBS),$(LAYOUT_DIR)/views.sdc)

# hclk has no insertion or skew limit of its own, so its trees are measured
# for the integrator and fail only when the run does. hclk reaches no SRAM,
# and the macro pattern is one that matches no pin, so no lead is measured.
# The script still names its figures clk_insertion_ns and clk_skew_ns.
hclk_tree_check = python3 scripts/clock_tree.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
    --liberty $(2) --sdc $(3) --spef $(call corner_spef,$(LAYOUT_DIR),$(1)) \
    --clock hclk --macro-pin no_macro_clock --macro-sinks 0 \
    --max-insertion inf --max-skew inf \
    --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/clock_tree_hclk_$(1)
HCLK_TREE_CHECK      = $(call hclk_tree_check,slow,$(SLOW_LIBS),$(FINAL_SDC))
HCLK_TREE_TYP_CHECK  = $(call hclk_tree_check,typ,$(TYP_LIBS),$(LAYOUT_DIR)/views.sdc)
HCLK_TREE_FAST_CHECK = $(call hclk_tree_check,fast,$(FAST_LIBS),$(LAYOUT_DIR)/views.sdc)

# The reset asserts at the fall of reset_seen just after a clk edge and
# reaches the SRAM pins through the clear arcs of the registers. Setup and
# hold are timed at slow and fast, each with the SDC of its clock tree check.
RESET_TIMING_CHECK = python3 scripts/reset_timing.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
    $(addprefix --liberty slow=,$(SLOW_LIBS)) $(addprefix --liberty fast=,$(FAST_LIBS)) \
    --sdc slow=$(FINAL_SDC) --sdc fast=$(LAYOUT_DIR)/views.sdc \
    --spef slow=$(call corner_spef,$(LAYOUT_DIR),slow) --spef fast=$(call corner_spef,$(LAYOUT_DIR),fast) \
    --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/reset_timing

# The abstract, its three models and the GDS are checked once they are
# built, and the routed layout's own pins until then.
ifneq ($(wildcard $(LAYOUT_DIR)/omp.lef),)
ABUTMENT_CHECK = python3 scripts/abutment.py --lef $(LAYOUT_DIR)/omp.lef \
    --liberty $(foreach corner,slow typ fast,$(LAYOUT_DIR)/omp_$(corner).lib) \
    --gds $(LAYOUT_DIR)/final.gds --top omp --map $(PLATFORM_DIR)/sg13g2.map
else
ABUTMENT_CHECK = echo "no $(LAYOUT_DIR)/omp.lef yet, so the pins of $(FINAL_DEF) are checked" && \
    python3 scripts/abutment.py --def $(FINAL_DEF)
endif

# The abstract must keep the outline and every pin of release 1.0, so that
# the row takes a new release in its place.
PIN_REFERENCE     := d89257e:views/omp.lef
PIN_COMPARE_CHECK = python3 scripts/pin_compare.py --lef $(LAYOUT_DIR)/omp.lef --reference $(PIN_REFERENCE)

# --------------------------------------------------------------------------
# Spare cells and the metal-only change
# --------------------------------------------------------------------------

# The types that every spare group holds (spare_cells in flow/settings.tcl,
# with the group's tie-low cells). The map lists every spare with its group,
# place, region and state for the next metal-only fix.
SPARE_TYPES := sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_nand2_1 \
               sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
               sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_tiehi sg13g2_tielo
SPARE_MAP ?= $(CHECK_DIR)/omp_spares.csv

# Groups keep clear of the bus channel, which is 229 um tall, and stand five
# rows outside it, so a cell in its middle is up to about 170 um from the
# nearest group. Every other cell is held to 100 um.
SPARE_BOUNDS := --max-distance 100 --max-distance-kept 180

SPARE_MAP_CHECK = python3 scripts/spare_map.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
    --types $(SPARE_TYPES) $(SPARE_BOUNDS) --map $(SPARE_MAP) --work $(CHECK_DIR)/spare_map

# A metal-only change may alter the signal metals and their vias. Every
# other mask of its GDS, the top metal and every base layer among them, must
# equal the base's.
ECO_MASKS := Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 \
             "Metal2 text" "Metal3 text" "Metal4 text" "Metal5 text"
MASK_DIFF_CHECK = $(or $(PYTHON_EXE),python3) scripts/mask_diff.py --before $(BUILD)/final.gds \
    --after $(ECO)/final.gds --top omp --map $(PLATFORM_DIR)/sg13g2.map \
    --may-change $(ECO_MASKS)

# --------------------------------------------------------------------------
# Netlist simulations
# --------------------------------------------------------------------------

SCAN_SHIFT_CHECK = python3 scripts/scan_shift.py --netlist $(FINAL_V) --top omp \
    --liberty $(SLOW_LIBS) --chains-file $(LAYOUT_DIR)/scan_chains.txt --sim "$(SIM)" \
    --work $(CHECK_DIR)/scan_shift

RESET_CHECK = python3 scripts/reset_check.py --netlist $(FINAL_V) --top omp \
    --liberty $(SLOW_LIBS) --sim "$(SIM)" --work $(CHECK_DIR)/reset_check

# --------------------------------------------------------------------------
# Bench on the final netlist
# --------------------------------------------------------------------------

# The SRAM macros are simulated by the bench's models, the kit's functional
# ones with the check of their input pins (tb/omp_sram_models.sv).
BENCH_MODELS := $(filter-out %_c2_bm_bist.v,$(KIT_MODELS)) tb/omp_tb_pkg.sv tb/omp_sram_models.sv

BENCH_LIST = mkdir -p $(BENCH_DIR) && \
    printf '%s\n' $(BENCH_MODELS) $(FINAL_V) tb/omp_tb.sv > $(BENCH_DIR)/files.f

bench_test = { $(call bench_sim,$(BENCH_DIR)/files.f,omp_tb,+test=$(1)) \
    > $(BENCH_DIR)/$(1).log 2>&1 || { tail -n 20 $(BENCH_DIR)/$(1).log; false; }; }

# The first run of a test prints its window, and the second, with the same
# seed, dumps the block over that window and stops there.
define bench_window
python3 scripts/activity_window.py $(BENCH_DIR)/$(1).log --window $(2) \
    --scope omp_tb.dut --vcd $(BENCH_DIR)/$(2).vcd \
    --output $(BENCH_DIR)/$(2)_window.sv && \
{ $(call bench_sim,$(BENCH_DIR)/files.f,omp_tb activity_window,$(BENCH_DIR)/$(2)_window.sv +test=$(1)) \
    > $(BENCH_DIR)/$(1)_window.log 2>&1 || { tail -n 20 $(BENCH_DIR)/$(1)_window.log; false; }; }
endef

# The load activity runs to several GB, so both dumps are removed after
# the power run, whatever its verdict.
IDLE_POWER_CHECK = $(BENCH_LIST) && \
    $(call bench_test,workload) && $(call bench_test,idle) && \
    $(call bench_window,workload,load) && $(call bench_window,idle,idle) && \
    python3 scripts/idle_power.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
        --liberty $(SLOW_LIBS) --sdc $(FINAL_SDC) --spef $(call corner_spef,$(LAYOUT_DIR),slow) \
        --load $(BENCH_DIR)/load.vcd --idle $(BENCH_DIR)/idle.vcd --scope omp_tb/dut \
        --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/idle_power; \
    status=$$?; rm -f $(BENCH_DIR)/load.vcd $(BENCH_DIR)/idle.vcd; exit $$status

PASS_LATENCY_CHECK = $(BENCH_LIST) && $(call bench_test,passthru) && \
    python3 scripts/pass_latency.py $(BENCH_DIR)/passthru.log

# The breakdown reads the typical corner, as the sign-off's power check does.
# It is a measurement for the run records and not part of check-block. The
# spare map is the layout's own, written with its views, and is not made
# here, so the rule never starts a layout build.
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --def $(FINAL_DEF) --lef $(KIT_LEFS) \
    --liberty $(TYP_LIBS) --sdc $(FINAL_SDC) --spef $(call corner_spef,$(LAYOUT_DIR),typ) \
    --verilog $(FINAL_V) --spares $(LAYOUT_DIR)/omp_spares.csv --scope omp_tb.dut \
    --models $(BENCH_MODELS) --bench tb/omp_tb.sv \
    --sim "$(BREAKDOWN_SIM)" --sim-activity "$(BREAKDOWN_ACTIVITY)" --timer openroad \
    --work $(CHECK_DIR)/power_breakdown

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(CHECK_DIR)
	$(POWER_BREAKDOWN) 2>&1 | tee $(CHECK_DIR)/power_breakdown.log

# --------------------------------------------------------------------------
# Antennas on the merged GDS
# --------------------------------------------------------------------------

# The router and the sign-off judge the SRAMs and the abutted blocks by
# their abstracts. A strict copy of the kit's antenna deck judges the
# merged GDS with their metal and gates (scripts/antenna_gds.py). It took
# 15 minutes on the block and 19 on the row on 6 threads.
ANTENNA_THREADS ?= 6
ANTENNA_BLOCK_CHECK = python3 scripts/antenna_gds.py --gds $(LAYOUT_DIR)/final.gds --top omp \
    --threads $(ANTENNA_THREADS) --work $(CHECK_DIR)/antenna_gds

# --------------------------------------------------------------------------
# Block target
# --------------------------------------------------------------------------

check-block:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/results
	$(call run_check,$(CHECK_DIR),floorplan,$(FLOORPLAN_CHECK))
	$(call run_check,$(CHECK_DIR),clock_tree,$(CLOCK_TREE_CHECK))
	$(call run_check,$(CHECK_DIR),clock_tree_typ,$(CLOCK_TREE_TYP_CHECK))
	$(call run_check,$(CHECK_DIR),clock_tree_fast,$(CLOCK_TREE_FAST_CHECK))
	$(call run_check,$(CHECK_DIR),clock_tree_hclk,$(HCLK_TREE_CHECK))
	$(call run_check,$(CHECK_DIR),clock_tree_hclk_typ,$(HCLK_TREE_TYP_CHECK))
	$(call run_check,$(CHECK_DIR),clock_tree_hclk_fast,$(HCLK_TREE_FAST_CHECK))
	$(call run_check,$(CHECK_DIR),reset_timing,$(RESET_TIMING_CHECK))
	$(call run_check,$(CHECK_DIR),abutment,$(ABUTMENT_CHECK))
	$(call run_check,$(CHECK_DIR),pin_compare,$(PIN_COMPARE_CHECK))
	$(call run_check,$(CHECK_DIR),spare_map,$(SPARE_MAP_CHECK))
	$(call run_check,$(CHECK_DIR),antenna_gds,$(ANTENNA_BLOCK_CHECK))
	$(if $(ECO_CHECKS),$(call run_check,$(CHECK_DIR),mask_diff,$(MASK_DIFF_CHECK)))
	$(call run_check,$(CHECK_DIR),scan_shift,$(SCAN_SHIFT_CHECK))
	$(call run_check,$(CHECK_DIR),reset_check,$(RESET_CHECK))
	$(call run_check,$(CHECK_DIR),idle_power,$(IDLE_POWER_CHECK))
	$(call run_check,$(CHECK_DIR),pass_latency,$(PASS_LATENCY_CHECK))
	$(call tally,$(CHECK_DIR))

# The same checks on the metal-only change, with its own spare map, mask
# comparison and record of what the change touched.
ECO_CHECK_DIR := build/checks/omp_eco

check-block-eco:
	$(MAKE) --no-print-directory check-block LAYOUT_DIR=$(ECO) CHECK_DIR=$(ECO_CHECK_DIR) \
	    SPARE_MAP=$(ECO_CHECK_DIR)/omp_spares.csv ECO_CHECKS=1

# ==========================================================================
# Row
# ==========================================================================

ROW_CHECK_DIR := build/checks/row
ROW_FUNC_SDC  := constraints/omp_row_func.sdc
ROW_SHIFT_SDC := constraints/omp_row_shift.sdc

block_lib_slow   = $(BLOCK_LIB_SLOW)
block_lib_typ    = $(BLOCK_LIB_TYP)
block_lib_fast   = $(BLOCK_LIB_FAST)
corner_libs_slow = $(SLOW_LIBS)
corner_libs_typ  = $(TYP_LIBS)
corner_libs_fast = $(FAST_LIBS)

# Each instance is the block's routed netlist with its own SPEF, joined to
# the row's nets at the ports. The row holds the hand-off layout, the
# metal-only change of the base.
ROW_TIMING_ARGS = --top-netlist $(ROW)/final.v --top omp_row \
    --block-netlist $(ROW_BLOCK)/final.v --block omp \
    $(foreach corner,$(CORNERS),$(addprefix --kit-lib $(corner)=,$(corner_libs_$(corner))) \
        --block-spef $(corner)=$(call corner_spef,$(ROW_BLOCK),$(corner)) \
        --row-spef $(corner)=$(call corner_spef,$(ROW),$(corner))) \
    --lef $(KIT_LEFS) --timer "$(ROW_TIMER)" --hier

# scan_en and test_mode reach every instance through the row's port
# buffers, so they look abutted. Their paths start at the row's ports and
# count in the whole row's figures.
FLAT_TIMING_CHECK = python3 scripts/flat_timing.py $(ROW_TIMING_ARGS) \
    --mode func=$(ROW_FUNC_SDC) --mode shift=$(ROW_SHIFT_SDC) --corner $(CORNERS) \
    --clock-port clk hclk scan_en test_mode --work $(ROW_CHECK_DIR)/flat_timing

# scan_en, test_mode and inst_id have no timed path in functional mode,
# and ahb_htrans[0] is never read. scan_in[0] of each block starts its
# hclk chain, so in functional mode only the crossing bound from the
# clk-timed port reaches it, with no hold path to compare.
LIBERTY_VS_ROUTED_CHECK = python3 scripts/liberty_vs_routed.py $(ROW_TIMING_ARGS) \
    --sdc $(ROW_FUNC_SDC) \
    $(foreach corner,$(CORNERS),--block-lib $(corner)=$(block_lib_$(corner))) \
    --model-timer "$(MODEL_TIMER)" \
    --untimed scan_en test_mode 'inst_id*' 'ahb_htrans[[]0]' 'scan_in[[]0]' \
    --work $(ROW_CHECK_DIR)/liberty_vs_routed

ROW_ABUTMENT_CHECK = python3 scripts/abutment.py --def $(ROW)/final.def

# The row's sign-off takes each block as a checked macro, so the kit's deck
# is run here on full-height windows across the joins and the row's ends.
# It takes about 6 minutes on four processes.
JOIN_DRC_CHECK = python3 scripts/join_drc.py --gds $(ROW)/final.gds --top omp_row \
    --block omp --deck $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
    --mp 4 --work $(ROW_CHECK_DIR)/join_drc

ANTENNA_ROW_CHECK = python3 scripts/antenna_gds.py --gds $(ROW)/final.gds --top omp_row \
    --threads $(ANTENNA_THREADS) --work $(ROW_CHECK_DIR)/antenna_gds

# The survivors of the row's latest draw, read from the sign-off report, are
# proved on one block, each against the RTL revision that its file names.
# The check fails on a survivor without a file in the set, on a file that
# is no survivor there, and on every proof that is not closed, listed or
# not. About 3 minutes on 4 processes.
ROW_MUTANT_REPORT ?= build/signoff/omp_row/mutants/mutants.csv
ROW_MUTANT_SET    ?= tests/cases/mutants/row-2.1-s32

MUTANT_PROOF_CHECK = python3 scripts/mutant_proof.py $(ROW_MUTANT_SET) \
    --report $(ROW_MUTANT_REPORT) \
    --liberty $(SLOW_LIBS) --work $(ROW_CHECK_DIR)/mutant_proof --jobs 4 --limit 60

check-row:
	@mkdir -p $(ROW_CHECK_DIR)
	@rm -f $(ROW_CHECK_DIR)/results
	$(call run_check,$(ROW_CHECK_DIR),flat_timing,$(FLAT_TIMING_CHECK))
	$(call run_check,$(ROW_CHECK_DIR),liberty_vs_routed,$(LIBERTY_VS_ROUTED_CHECK))
	$(call run_check,$(ROW_CHECK_DIR),abutment,$(ROW_ABUTMENT_CHECK))
	$(call run_check,$(ROW_CHECK_DIR),join_drc,$(JOIN_DRC_CHECK))
	$(call run_check,$(ROW_CHECK_DIR),antenna_gds,$(ANTENNA_ROW_CHECK))
	$(call run_check,$(ROW_CHECK_DIR),mutant_proof,$(MUTANT_PROOF_CHECK))
	@grep -q '^pass mutant_proof' $(ROW_CHECK_DIR)/results && tail -n 1 $(ROW_CHECK_DIR)/mutant_proof.log || true
	$(call tally,$(ROW_CHECK_DIR))

# ==========================================================================
# Continuous integration
# ==========================================================================

CI_DIR := build/ci

# A signoff run passes here only with exit 0 and one of the verdicts named.
signoff_verdict = grep -Eq '^SIGNOFF ($(1)) ' $(2)

CI_SIGNOFF = $(SIGNOFF) signoff/omp.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci > $(CI_DIR)/signoff.out 2>&1; status=$$?; \
    cat $(CI_DIR)/signoff.out; test $$status -eq 0 && \
    $(call signoff_verdict,PARTIAL|OPEN,$(CI_DIR)/signoff.out)

CI_CHECK_TESTS = CHECK_TIMER='$(CHECK_TIMER)' ROW_TIMER='$(ROW_TIMER)' SIM='$(SIM)' \
    tests/checks/run.sh

# The floorplan's items are held to tests/misses.txt, which lists the items
# that fail as misses of the project, so any other failure fails CI.
CI_FLOORPLAN = python3 scripts/floorplan.py --def $(BUILD)/gpl.def --lef $(KIT_LEFS) \
    --scan --work $(CI_DIR)/floorplan > $(CI_DIR)/floorplan.out 2>&1; status=$$?; \
    cat $(CI_DIR)/floorplan.out; \
    python3 scripts/listed_misses.py floorplan $(CI_DIR)/floorplan.out $$status

CI_EARLY_BLOCK = $(SIGNOFF) signoff/omp.toml --early $(BUILD)/gpl.def -j 4 \
    --out build/signoff/ci.omp.early > $(CI_DIR)/early_block.out 2>&1; status=$$?; \
    cat $(CI_DIR)/early_block.out; test $$status -eq 0 && \
    $(call signoff_verdict,PARTIAL,$(CI_DIR)/early_block.out)

# The row is held at its synthesized netlist, with the block a black box,
# because CI builds no views of the block.
CI_ROW_NETLIST := $(CI_DIR)/row/synth.v

CI_EARLY_ROW = mkdir -p $(CI_DIR)/row && \
    $(call row_blackbox_synthesis,$(CI_ROW_NETLIST),$(ROW_FUNC_SDC)) && \
    $(SIGNOFF) signoff/omp_row.toml --early $(CI_ROW_NETLIST) -j 4 \
        --out build/signoff/ci.omp_row.early > $(CI_DIR)/early_row.out 2>&1; status=$$?; \
    cat $(CI_DIR)/early_row.out; test $$status -eq 0 && \
    $(call signoff_verdict,PARTIAL,$(CI_DIR)/early_row.out)

# The row testbench from power-up and random starts. RESET_TEST_REVISION
# takes the RTL of that commit instead of the working tree's.
reset-tests:
	tests/reset/run.sh $(if $(RESET_TEST_REVISION),--revision $(RESET_TEST_REVISION))

# The tests and the layout steps run side by side, which keeps CI near 20
# minutes with the row's reset tests and proof cases.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/results
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j 2 ci-tests ci-layout
	@echo "ci took $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"
	$(call tally,$(CI_DIR))

.PHONY: ci-tests ci-layout
ci-tests:
	$(call run_check,$(CI_DIR),model_tests,python3 -m pytest -q tests/test_model.py)
	$(call run_check,$(CI_DIR),model_cases,python3 model/gen_cases.py --check)
	$(call run_check,$(CI_DIR),check_tests,$(CI_CHECK_TESTS))
	$(call run_check,$(CI_DIR),mutant_tests,tests/mutants/run.sh)
	$(call run_check,$(CI_DIR),reset_tests,tests/reset/run.sh)

ci-layout:
	$(call run_check,$(CI_DIR),signoff_function,$(CI_SIGNOFF))
	$(call run_check,$(CI_DIR),flow,$(MAKE) --no-print-directory ci-flow)
	$(call run_check,$(CI_DIR),floorplan,$(CI_FLOORPLAN))
	$(call run_check,$(CI_DIR),equivalence,$(MAKE) --no-print-directory $(EQUIVALENCE_TARGET))
	$(call run_check,$(CI_DIR),early_block,$(CI_EARLY_BLOCK))
	$(call run_check,$(CI_DIR),early_row,$(CI_EARLY_ROW))
