# ------------------------------------------------------------------------------
# tfp_top.toml
# Sign-off configuration of the processor top
# ------------------------------------------------------------------------------

include = "signoff/tfp_top.limits.toml"
design  = "design.json"

# axi_clk is clk divided by two and edge-aligned at the pins
related_clocks = [["clk", "axi_clk"]]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/tfp_top/synth.v"
def   = "build/tfp_top/results/4_place.def"
gds   = "build/tfp_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfp_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in shift mode, the functional ones kept
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "hit_*"
modes     = ["shift"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "trk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "arc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "tfp_tile"
lef  = "build/tfp_tile/views/tfp_tile.lef"
gds  = "build/tfp_tile/final.gds"
lib  = { slow = "build/tfp_tile/views/tfp_tile_SS.lib", typical = "build/tfp_tile/views/tfp_tile_TT.lib", fast = "build/tfp_tile/views/tfp_tile_FF.lib" }

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin, each passes its domain's two-stage synchronizer before use"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizers, so the pins drive the reset logic directly while scan shifts"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the top's own chains are stitched in placement"
