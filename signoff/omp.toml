# ==========================================================================
# omp.toml   Sign-off configuration of the omp block
# ==========================================================================

include = "signoff/omp.limits.toml"
design = "designs/omp.json"
patience = 3

# The hand-off layout of release 2.0, with the spare cells of release 1.2.

[files]
synth = "build/omp/synth.v"
def = "build/omp/final.def"
gds = "build/omp/final.gds"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "views/omp.lef"
built = "build/omp/omp.lef"

[[rebuilt]]
committed = "views/omp_*.lib"
built = "build/omp/omp_*.lib"

[[rebuilt]]
committed = "views/omp.pins"
built = "build/omp/omp.pins"

[[rebuilt]]
committed = "views/omp_spares.csv"
built = "build/omp/omp_spares.csv"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/omp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omp_shift.sdc"]

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------

# The models are the kit's functional ones with the bench's check that no
# input pin changes outside a short interval after a rising A_CLK edge
# (design review R19); their findings reach the bench through
# tb/omp_tb_pkg.sv.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/omp_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/omp_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/omp_sram_models.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------

# The kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out, so working runs do too.
[decks]
extra_rules = false

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# --------------------------------------------------------------------------
# Crossings between hclk and clk
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_enable", "u_ahb.hs_req", "u_seq.hs_ack", "u_seq.stopped"]
reason = "enable, handshake request and acknowledge, and stopped each pass through a two-flop omp_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_seq.u_sync.meta"]
reason = "the fabric reset state is synchronized into clk and forces the enable low there"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ahb.u_reset_sync.meta"]
reason = "the compute reset state is synchronized into hclk for compute_reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_limit", "u_ahb.cfg_threshold"]
reason = "held configuration, copied at cell load only while the synchronized enable is high and the registers can change only while stopped"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hs_dict", "u_ahb.hs_write", "u_ahb.hs_wdata", "u_ahb.hs_wide", "u_ahb.hs_addr"]
reason = "handshake hold registers without reset, captured on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_seq.hs_rdata"]
reason = "handshake read data held without reset, captured on the synchronized acknowledge edge"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where a scan chain passes from the clk flops to the hclk flops"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bursts are taken as single transfers, so only htrans[1] is decoded"
