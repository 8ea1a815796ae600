# ------------------------------------------------------------------------------
# tfp_tile_eco.toml
# Sign-off configuration of the fit tile after the Vt recovery
# ------------------------------------------------------------------------------

include = "signoff/tfp_tile.limits.toml"
design  = "designs/tfp_tile.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/tfp_tile/synth.v"
def   = "build/tfp_tile_eco/results/8_vt_eco.def"
gds   = "build/tfp_tile_eco/final.gds"

# ------------------------------------------------------------------------------
# Closed tile as the start
# ------------------------------------------------------------------------------

[frozen]
start  = "build/tfp_tile/results/7_eco.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the Vt recovery swaps cells in place between flavours of equal footprint on the closed tile"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfp_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, derived from the top's issue and result paths
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name     = "iss_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name     = "dbl_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name     = "hold"
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.50]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "res_*"
output_ns = [0.0, 0.50]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched in placement"

# ------------------------------------------------------------------------------
# Goals: the closed tile's latency and outline
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_tile_latency_cycles"
min    = 21
max    = 21

[[goal]]
figure = "die_width_um"
min    = 123.659
max    = 123.661

[[goal]]
figure = "die_height_um"
min    = 63.179
max    = 63.181
