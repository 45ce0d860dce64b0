# ==========================================================================
# omp_eco.toml   Sign-off configuration of the omp block after its
#                metal-only change (release 1.2)
# ==========================================================================

include = "signoff/omp_eco.limits.toml"
design = "designs/omp_eco.json"
patience = 3

# The design is the frozen RTL with the patches of eco/ applied (make
# eco-rtl), and files.synth is that copy synthesized, so equiv compares the
# changed layout with the changed RTL.
[files]
synth = "build/omp_eco/synth.v"
def = "build/omp_eco/final.def"
gds = "build/omp_eco/final.gds"

# --------------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------------

# The change is made on the base's routed database with its spare cells, so
# the base layers, every placed cell, the clock tree, the pins and the
# outline stay as they are. The netlist and logic differ by the change
# itself. The top metal, which holds the supply columns and no signal
# wire, is held with its vias. The start is the DEF written from the base's
# routed database, which the command's OpenROAD cannot read (schema 0.139
# against 0.129).
[frozen]
start = "build/omp/final.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "release 1.2 changes the module gates' reset term on metal alone (eco/module-gate-reset.patch, flow/metal_eco.tcl)"

# --------------------------------------------------------------------------
# Goals of the change
# --------------------------------------------------------------------------

# No cell is added: the change uses spare cells only.
[[goal]]
figure = "cells_added"
max = 0

# No cell is removed: a cell that the change leaves without a load stays.
[[goal]]
figure = "cells_removed"
max = 0

# No placed cell moves, so the base layers stay.
[[goal]]
figure = "cells_moved"
max = 0

# No cell changes its size: a resized cell changes the base layers.
[[goal]]
figure = "cells_resized"
max = 0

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
names = ["ahb_htrans[0]", "test_mode"]
reason = "bursts are taken as single transfers, so only htrans[1] is decoded; test_mode is a test strap that the block does not use"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "views/omp.lef"
built = "build/omp_eco/omp.lef"

[[rebuilt]]
committed = "views/omp_*.lib"
built = "build/omp_eco/omp_*.lib"

[[rebuilt]]
committed = "views/omp.pins"
built = "build/omp_eco/omp.pins"

[[rebuilt]]
committed = "views/omp_spares.csv"
built = "build/omp_eco/omp_spares.csv"
