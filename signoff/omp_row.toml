# ==========================================================================
# omp_row.toml   Sign-off configuration of the four-instance row
# ==========================================================================

include = "signoff/omp_row.limits.toml"
design = "designs/omp_row.json"

# Four instances of the block, each planned at the specification's 66,000.
cells = 264000
patience = 3

# The row holds the block's hand-off layout, whose views the row flow reads,
# and its RTL checks read the same RTL.
[vars]
block_views = "build/omp"

[files]
synth = "build/row/synth.v"
def = "build/row/final.def"
gds = "build/row/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/omp_row_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omp_row_shift.sdc"]

# --------------------------------------------------------------------------
# Hardened block and memories
# --------------------------------------------------------------------------

[[macro]]
name = "omp"
lef = "$block_views/omp.lef"
gds = "$block_views/final.gds"
lib = { slow = "$block_views/omp_slow.lib", typical = "$block_views/omp_typ.lib", fast = "$block_views/omp_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "each instance's chains are stitched inside the hardened block after its placement"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
mode = "func"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_omp*.scan_in"]
reason = "chain 0 of each instance starts on its hclk flops; in shift both clocks come from one tester source, and in functional mode scan_en holds every scan multiplexer off"
