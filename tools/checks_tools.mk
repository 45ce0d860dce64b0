# ==========================================================================
# checks_tools.mk   Tool commands of the project's own checks
# ==========================================================================

# --------------------------------------------------------------------------
# Timers
# --------------------------------------------------------------------------

# The flat row runs need link_design -hier, which only laypnr's timer joins
# to each instance's SPEF without partly annotated drivers.
CHECK_TIMER := laypnr
ROW_TIMER   := laypnr
MODEL_TIMER := laypnr

# --------------------------------------------------------------------------
# Simulators
# --------------------------------------------------------------------------

# Benches that the check scripts generate, with {filelist} and {top} filled
# in by the scripts.
SIM := poppy sim --threads 4 -f {filelist} --top {top}

# The block's own bench on a netlist with the kit's models. Arguments are a
# file list, the top modules, and further files and plusargs.
bench_sim = poppy sim --threads 4 --seed 1 -nospecify -f $(1) $(addprefix --top ,$(2)) $(3)

# The power breakdown's bench, and the options that write the activity of
# one scope from a start time as SAIF.
BREAKDOWN_SIM      := poppy sim --threads 4 --seed 1 -nospecify -f {filelist} --top {top}
BREAKDOWN_ACTIVITY := --activity {saif} --activity-scope {scope} --activity-from {start}

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

EQUIVALENCE_TARGET := eqcheck

# --------------------------------------------------------------------------
# Synthesis of the row for its early check
# --------------------------------------------------------------------------

# CI builds no views of the block, so omp stays a black box with the ports
# of its RTL. Arguments are the output netlist and the row's SDC.
row_blackbox_synthesis = gatesyn --top omp_row --blackbox omp --threads 4 \
    --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity \
    --sdc $(2) --sdc-dir /opt/signoff -o $(1) rtl/omp.sv $(ROW_RTL)
