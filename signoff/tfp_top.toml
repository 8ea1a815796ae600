# ------------------------------------------------------------------------------
# tfp_top.toml
# Sign-off configuration of the processor top
# ------------------------------------------------------------------------------

include = "signoff/tfp_top.limits.toml"
design  = "design.json"

# The top is read flat with twelve routed tiles, so every tool gets three
# times its usual time.
patience = 3

# axi_clk is clk divided by two and edge-aligned at the pins
related_clocks = [["clk", "axi_clk"]]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/tfp_top/synth.v"
def   = "build/tfp_top/results/7_eco.def"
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
# Supply feeds
# ------------------------------------------------------------------------------

# Each bump is fed over 16 um of its M9 strap, in five points 4 um apart.
# Bumps of each net stand 50 um apart, the VSS array offset from the VDD
# array by half a pitch both ways.
[power]
sources.VDD = [
    ["M9", 32.68, 29.5], ["M9", 32.68, 33.5], ["M9", 32.68, 37.5], ["M9", 32.68, 41.5], ["M9", 32.68, 45.5],
    ["M9", 82.68, 29.5], ["M9", 82.68, 33.5], ["M9", 82.68, 37.5], ["M9", 82.68, 41.5], ["M9", 82.68, 45.5],
    ["M9", 132.68, 29.5], ["M9", 132.68, 33.5], ["M9", 132.68, 37.5], ["M9", 132.68, 41.5], ["M9", 132.68, 45.5],
    ["M9", 182.68, 29.5], ["M9", 182.68, 33.5], ["M9", 182.68, 37.5], ["M9", 182.68, 41.5], ["M9", 182.68, 45.5],
    ["M9", 232.68, 29.5], ["M9", 232.68, 33.5], ["M9", 232.68, 37.5], ["M9", 232.68, 41.5], ["M9", 232.68, 45.5],
    ["M9", 282.68, 29.5], ["M9", 282.68, 33.5], ["M9", 282.68, 37.5], ["M9", 282.68, 41.5], ["M9", 282.68, 45.5],
    ["M9", 32.68, 79.5], ["M9", 32.68, 83.5], ["M9", 32.68, 87.5], ["M9", 32.68, 91.5], ["M9", 32.68, 95.5],
    ["M9", 82.68, 79.5], ["M9", 82.68, 83.5], ["M9", 82.68, 87.5], ["M9", 82.68, 91.5], ["M9", 82.68, 95.5],
    ["M9", 132.68, 79.5], ["M9", 132.68, 83.5], ["M9", 132.68, 87.5], ["M9", 132.68, 91.5], ["M9", 132.68, 95.5],
    ["M9", 182.68, 79.5], ["M9", 182.68, 83.5], ["M9", 182.68, 87.5], ["M9", 182.68, 91.5], ["M9", 182.68, 95.5],
    ["M9", 232.68, 79.5], ["M9", 232.68, 83.5], ["M9", 232.68, 87.5], ["M9", 232.68, 91.5], ["M9", 232.68, 95.5],
    ["M9", 282.68, 79.5], ["M9", 282.68, 83.5], ["M9", 282.68, 87.5], ["M9", 282.68, 91.5], ["M9", 282.68, 95.5],
    ["M9", 32.68, 129.5], ["M9", 32.68, 133.5], ["M9", 32.68, 137.5], ["M9", 32.68, 141.5], ["M9", 32.68, 145.5],
    ["M9", 82.68, 129.5], ["M9", 82.68, 133.5], ["M9", 82.68, 137.5], ["M9", 82.68, 141.5], ["M9", 82.68, 145.5],
    ["M9", 132.68, 129.5], ["M9", 132.68, 133.5], ["M9", 132.68, 137.5], ["M9", 132.68, 141.5], ["M9", 132.68, 145.5],
    ["M9", 182.68, 129.5], ["M9", 182.68, 133.5], ["M9", 182.68, 137.5], ["M9", 182.68, 141.5], ["M9", 182.68, 145.5],
    ["M9", 232.68, 129.5], ["M9", 232.68, 133.5], ["M9", 232.68, 137.5], ["M9", 232.68, 141.5], ["M9", 232.68, 145.5],
    ["M9", 282.68, 129.5], ["M9", 282.68, 133.5], ["M9", 282.68, 137.5], ["M9", 282.68, 141.5], ["M9", 282.68, 145.5],
    ["M9", 32.68, 179.5], ["M9", 32.68, 183.5], ["M9", 32.68, 187.5], ["M9", 32.68, 191.5], ["M9", 32.68, 195.5],
    ["M9", 82.68, 179.5], ["M9", 82.68, 183.5], ["M9", 82.68, 187.5], ["M9", 82.68, 191.5], ["M9", 82.68, 195.5],
    ["M9", 132.68, 179.5], ["M9", 132.68, 183.5], ["M9", 132.68, 187.5], ["M9", 132.68, 191.5], ["M9", 132.68, 195.5],
    ["M9", 182.68, 179.5], ["M9", 182.68, 183.5], ["M9", 182.68, 187.5], ["M9", 182.68, 191.5], ["M9", 182.68, 195.5],
    ["M9", 232.68, 179.5], ["M9", 232.68, 183.5], ["M9", 232.68, 187.5], ["M9", 232.68, 191.5], ["M9", 232.68, 195.5],
    ["M9", 282.68, 179.5], ["M9", 282.68, 183.5], ["M9", 282.68, 187.5], ["M9", 282.68, 191.5], ["M9", 282.68, 195.5],
    ["M9", 32.68, 229.5], ["M9", 32.68, 233.5], ["M9", 32.68, 237.5], ["M9", 32.68, 241.5], ["M9", 32.68, 245.5],
    ["M9", 82.68, 229.5], ["M9", 82.68, 233.5], ["M9", 82.68, 237.5], ["M9", 82.68, 241.5], ["M9", 82.68, 245.5],
    ["M9", 132.68, 229.5], ["M9", 132.68, 233.5], ["M9", 132.68, 237.5], ["M9", 132.68, 241.5], ["M9", 132.68, 245.5],
    ["M9", 182.68, 229.5], ["M9", 182.68, 233.5], ["M9", 182.68, 237.5], ["M9", 182.68, 241.5], ["M9", 182.68, 245.5],
    ["M9", 232.68, 229.5], ["M9", 232.68, 233.5], ["M9", 232.68, 237.5], ["M9", 232.68, 241.5], ["M9", 232.68, 245.5],
    ["M9", 282.68, 229.5], ["M9", 282.68, 233.5], ["M9", 282.68, 237.5], ["M9", 282.68, 241.5], ["M9", 282.68, 245.5],
    ["M9", 32.68, 279.5], ["M9", 32.68, 283.5], ["M9", 32.68, 287.5], ["M9", 32.68, 291.5], ["M9", 32.68, 295.5],
    ["M9", 82.68, 279.5], ["M9", 82.68, 283.5], ["M9", 82.68, 287.5], ["M9", 82.68, 291.5], ["M9", 82.68, 295.5],
    ["M9", 132.68, 279.5], ["M9", 132.68, 283.5], ["M9", 132.68, 287.5], ["M9", 132.68, 291.5], ["M9", 132.68, 295.5],
    ["M9", 182.68, 279.5], ["M9", 182.68, 283.5], ["M9", 182.68, 287.5], ["M9", 182.68, 291.5], ["M9", 182.68, 295.5],
    ["M9", 232.68, 279.5], ["M9", 232.68, 283.5], ["M9", 232.68, 287.5], ["M9", 232.68, 291.5], ["M9", 232.68, 295.5],
    ["M9", 282.68, 279.5], ["M9", 282.68, 283.5], ["M9", 282.68, 287.5], ["M9", 282.68, 291.5], ["M9", 282.68, 295.5],
    ["M9", 32.68, 329.5], ["M9", 32.68, 333.5], ["M9", 32.68, 337.5], ["M9", 32.68, 341.5], ["M9", 32.68, 345.5],
    ["M9", 82.68, 329.5], ["M9", 82.68, 333.5], ["M9", 82.68, 337.5], ["M9", 82.68, 341.5], ["M9", 82.68, 345.5],
    ["M9", 132.68, 329.5], ["M9", 132.68, 333.5], ["M9", 132.68, 337.5], ["M9", 132.68, 341.5], ["M9", 132.68, 345.5],
    ["M9", 182.68, 329.5], ["M9", 182.68, 333.5], ["M9", 182.68, 337.5], ["M9", 182.68, 341.5], ["M9", 182.68, 345.5],
    ["M9", 232.68, 329.5], ["M9", 232.68, 333.5], ["M9", 232.68, 337.5], ["M9", 232.68, 341.5], ["M9", 232.68, 345.5],
    ["M9", 282.68, 329.5], ["M9", 282.68, 333.5], ["M9", 282.68, 337.5], ["M9", 282.68, 341.5], ["M9", 282.68, 345.5],
    ["M9", 32.68, 379.5], ["M9", 32.68, 383.5], ["M9", 32.68, 387.5], ["M9", 32.68, 391.5], ["M9", 32.68, 395.5],
    ["M9", 82.68, 379.5], ["M9", 82.68, 383.5], ["M9", 82.68, 387.5], ["M9", 82.68, 391.5], ["M9", 82.68, 395.5],
    ["M9", 132.68, 379.5], ["M9", 132.68, 383.5], ["M9", 132.68, 387.5], ["M9", 132.68, 391.5], ["M9", 132.68, 395.5],
    ["M9", 182.68, 379.5], ["M9", 182.68, 383.5], ["M9", 182.68, 387.5], ["M9", 182.68, 391.5], ["M9", 182.68, 395.5],
    ["M9", 232.68, 379.5], ["M9", 232.68, 383.5], ["M9", 232.68, 387.5], ["M9", 232.68, 391.5], ["M9", 232.68, 395.5],
    ["M9", 282.68, 379.5], ["M9", 282.68, 383.5], ["M9", 282.68, 387.5], ["M9", 282.68, 391.5], ["M9", 282.68, 395.5],
    ["M9", 32.68, 429.5], ["M9", 32.68, 433.5], ["M9", 32.68, 437.5], ["M9", 32.68, 441.5], ["M9", 32.68, 445.5],
    ["M9", 82.68, 429.5], ["M9", 82.68, 433.5], ["M9", 82.68, 437.5], ["M9", 82.68, 441.5], ["M9", 82.68, 445.5],
    ["M9", 132.68, 429.5], ["M9", 132.68, 433.5], ["M9", 132.68, 437.5], ["M9", 132.68, 441.5], ["M9", 132.68, 445.5],
    ["M9", 182.68, 429.5], ["M9", 182.68, 433.5], ["M9", 182.68, 437.5], ["M9", 182.68, 441.5], ["M9", 182.68, 445.5],
    ["M9", 232.68, 429.5], ["M9", 232.68, 433.5], ["M9", 232.68, 437.5], ["M9", 232.68, 441.5], ["M9", 232.68, 445.5],
    ["M9", 282.68, 429.5], ["M9", 282.68, 433.5], ["M9", 282.68, 437.5], ["M9", 282.68, 441.5], ["M9", 282.68, 445.5],
    ["M9", 32.68, 479.5], ["M9", 32.68, 483.5], ["M9", 32.68, 487.5], ["M9", 32.68, 491.5], ["M9", 32.68, 495.5],
    ["M9", 82.68, 479.5], ["M9", 82.68, 483.5], ["M9", 82.68, 487.5], ["M9", 82.68, 491.5], ["M9", 82.68, 495.5],
    ["M9", 132.68, 479.5], ["M9", 132.68, 483.5], ["M9", 132.68, 487.5], ["M9", 132.68, 491.5], ["M9", 132.68, 495.5],
    ["M9", 182.68, 479.5], ["M9", 182.68, 483.5], ["M9", 182.68, 487.5], ["M9", 182.68, 491.5], ["M9", 182.68, 495.5],
    ["M9", 232.68, 479.5], ["M9", 232.68, 483.5], ["M9", 232.68, 487.5], ["M9", 232.68, 491.5], ["M9", 232.68, 495.5],
    ["M9", 282.68, 479.5], ["M9", 282.68, 483.5], ["M9", 282.68, 487.5], ["M9", 282.68, 491.5], ["M9", 282.68, 495.5],
    ["M9", 32.68, 529.5], ["M9", 32.68, 533.5], ["M9", 32.68, 537.5], ["M9", 32.68, 541.5], ["M9", 32.68, 545.5],
    ["M9", 82.68, 529.5], ["M9", 82.68, 533.5], ["M9", 82.68, 537.5], ["M9", 82.68, 541.5], ["M9", 82.68, 545.5],
    ["M9", 132.68, 529.5], ["M9", 132.68, 533.5], ["M9", 132.68, 537.5], ["M9", 132.68, 541.5], ["M9", 132.68, 545.5],
    ["M9", 182.68, 529.5], ["M9", 182.68, 533.5], ["M9", 182.68, 537.5], ["M9", 182.68, 541.5], ["M9", 182.68, 545.5],
    ["M9", 232.68, 529.5], ["M9", 232.68, 533.5], ["M9", 232.68, 537.5], ["M9", 232.68, 541.5], ["M9", 232.68, 545.5],
    ["M9", 282.68, 529.5], ["M9", 282.68, 533.5], ["M9", 282.68, 537.5], ["M9", 282.68, 541.5], ["M9", 282.68, 545.5],
]
sources.VSS = [
    ["M9", 5.08, 4.5], ["M9", 5.08, 8.5], ["M9", 5.08, 12.5], ["M9", 5.08, 16.5], ["M9", 5.08, 20.5],
    ["M9", 55.08, 4.5], ["M9", 55.08, 8.5], ["M9", 55.08, 12.5], ["M9", 55.08, 16.5], ["M9", 55.08, 20.5],
    ["M9", 105.08, 4.5], ["M9", 105.08, 8.5], ["M9", 105.08, 12.5], ["M9", 105.08, 16.5], ["M9", 105.08, 20.5],
    ["M9", 155.08, 4.5], ["M9", 155.08, 8.5], ["M9", 155.08, 12.5], ["M9", 155.08, 16.5], ["M9", 155.08, 20.5],
    ["M9", 205.08, 4.5], ["M9", 205.08, 8.5], ["M9", 205.08, 12.5], ["M9", 205.08, 16.5], ["M9", 205.08, 20.5],
    ["M9", 255.08, 4.5], ["M9", 255.08, 8.5], ["M9", 255.08, 12.5], ["M9", 255.08, 16.5], ["M9", 255.08, 20.5],
    ["M9", 5.08, 54.5], ["M9", 5.08, 58.5], ["M9", 5.08, 62.5], ["M9", 5.08, 66.5], ["M9", 5.08, 70.5],
    ["M9", 55.08, 54.5], ["M9", 55.08, 58.5], ["M9", 55.08, 62.5], ["M9", 55.08, 66.5], ["M9", 55.08, 70.5],
    ["M9", 105.08, 54.5], ["M9", 105.08, 58.5], ["M9", 105.08, 62.5], ["M9", 105.08, 66.5], ["M9", 105.08, 70.5],
    ["M9", 155.08, 54.5], ["M9", 155.08, 58.5], ["M9", 155.08, 62.5], ["M9", 155.08, 66.5], ["M9", 155.08, 70.5],
    ["M9", 205.08, 54.5], ["M9", 205.08, 58.5], ["M9", 205.08, 62.5], ["M9", 205.08, 66.5], ["M9", 205.08, 70.5],
    ["M9", 255.08, 54.5], ["M9", 255.08, 58.5], ["M9", 255.08, 62.5], ["M9", 255.08, 66.5], ["M9", 255.08, 70.5],
    ["M9", 5.08, 104.5], ["M9", 5.08, 108.5], ["M9", 5.08, 112.5], ["M9", 5.08, 116.5], ["M9", 5.08, 120.5],
    ["M9", 55.08, 104.5], ["M9", 55.08, 108.5], ["M9", 55.08, 112.5], ["M9", 55.08, 116.5], ["M9", 55.08, 120.5],
    ["M9", 105.08, 104.5], ["M9", 105.08, 108.5], ["M9", 105.08, 112.5], ["M9", 105.08, 116.5], ["M9", 105.08, 120.5],
    ["M9", 155.08, 104.5], ["M9", 155.08, 108.5], ["M9", 155.08, 112.5], ["M9", 155.08, 116.5], ["M9", 155.08, 120.5],
    ["M9", 205.08, 104.5], ["M9", 205.08, 108.5], ["M9", 205.08, 112.5], ["M9", 205.08, 116.5], ["M9", 205.08, 120.5],
    ["M9", 255.08, 104.5], ["M9", 255.08, 108.5], ["M9", 255.08, 112.5], ["M9", 255.08, 116.5], ["M9", 255.08, 120.5],
    ["M9", 5.08, 154.5], ["M9", 5.08, 158.5], ["M9", 5.08, 162.5], ["M9", 5.08, 166.5], ["M9", 5.08, 170.5],
    ["M9", 55.08, 154.5], ["M9", 55.08, 158.5], ["M9", 55.08, 162.5], ["M9", 55.08, 166.5], ["M9", 55.08, 170.5],
    ["M9", 105.08, 154.5], ["M9", 105.08, 158.5], ["M9", 105.08, 162.5], ["M9", 105.08, 166.5], ["M9", 105.08, 170.5],
    ["M9", 155.08, 154.5], ["M9", 155.08, 158.5], ["M9", 155.08, 162.5], ["M9", 155.08, 166.5], ["M9", 155.08, 170.5],
    ["M9", 205.08, 154.5], ["M9", 205.08, 158.5], ["M9", 205.08, 162.5], ["M9", 205.08, 166.5], ["M9", 205.08, 170.5],
    ["M9", 255.08, 154.5], ["M9", 255.08, 158.5], ["M9", 255.08, 162.5], ["M9", 255.08, 166.5], ["M9", 255.08, 170.5],
    ["M9", 5.08, 204.5], ["M9", 5.08, 208.5], ["M9", 5.08, 212.5], ["M9", 5.08, 216.5], ["M9", 5.08, 220.5],
    ["M9", 55.08, 204.5], ["M9", 55.08, 208.5], ["M9", 55.08, 212.5], ["M9", 55.08, 216.5], ["M9", 55.08, 220.5],
    ["M9", 105.08, 204.5], ["M9", 105.08, 208.5], ["M9", 105.08, 212.5], ["M9", 105.08, 216.5], ["M9", 105.08, 220.5],
    ["M9", 155.08, 204.5], ["M9", 155.08, 208.5], ["M9", 155.08, 212.5], ["M9", 155.08, 216.5], ["M9", 155.08, 220.5],
    ["M9", 205.08, 204.5], ["M9", 205.08, 208.5], ["M9", 205.08, 212.5], ["M9", 205.08, 216.5], ["M9", 205.08, 220.5],
    ["M9", 255.08, 204.5], ["M9", 255.08, 208.5], ["M9", 255.08, 212.5], ["M9", 255.08, 216.5], ["M9", 255.08, 220.5],
    ["M9", 5.08, 254.5], ["M9", 5.08, 258.5], ["M9", 5.08, 262.5], ["M9", 5.08, 266.5], ["M9", 5.08, 270.5],
    ["M9", 55.08, 254.5], ["M9", 55.08, 258.5], ["M9", 55.08, 262.5], ["M9", 55.08, 266.5], ["M9", 55.08, 270.5],
    ["M9", 105.08, 254.5], ["M9", 105.08, 258.5], ["M9", 105.08, 262.5], ["M9", 105.08, 266.5], ["M9", 105.08, 270.5],
    ["M9", 155.08, 254.5], ["M9", 155.08, 258.5], ["M9", 155.08, 262.5], ["M9", 155.08, 266.5], ["M9", 155.08, 270.5],
    ["M9", 205.08, 254.5], ["M9", 205.08, 258.5], ["M9", 205.08, 262.5], ["M9", 205.08, 266.5], ["M9", 205.08, 270.5],
    ["M9", 255.08, 254.5], ["M9", 255.08, 258.5], ["M9", 255.08, 262.5], ["M9", 255.08, 266.5], ["M9", 255.08, 270.5],
    ["M9", 5.08, 304.5], ["M9", 5.08, 308.5], ["M9", 5.08, 312.5], ["M9", 5.08, 316.5], ["M9", 5.08, 320.5],
    ["M9", 55.08, 304.5], ["M9", 55.08, 308.5], ["M9", 55.08, 312.5], ["M9", 55.08, 316.5], ["M9", 55.08, 320.5],
    ["M9", 105.08, 304.5], ["M9", 105.08, 308.5], ["M9", 105.08, 312.5], ["M9", 105.08, 316.5], ["M9", 105.08, 320.5],
    ["M9", 155.08, 304.5], ["M9", 155.08, 308.5], ["M9", 155.08, 312.5], ["M9", 155.08, 316.5], ["M9", 155.08, 320.5],
    ["M9", 205.08, 304.5], ["M9", 205.08, 308.5], ["M9", 205.08, 312.5], ["M9", 205.08, 316.5], ["M9", 205.08, 320.5],
    ["M9", 255.08, 304.5], ["M9", 255.08, 308.5], ["M9", 255.08, 312.5], ["M9", 255.08, 316.5], ["M9", 255.08, 320.5],
    ["M9", 5.08, 354.5], ["M9", 5.08, 358.5], ["M9", 5.08, 362.5], ["M9", 5.08, 366.5], ["M9", 5.08, 370.5],
    ["M9", 55.08, 354.5], ["M9", 55.08, 358.5], ["M9", 55.08, 362.5], ["M9", 55.08, 366.5], ["M9", 55.08, 370.5],
    ["M9", 105.08, 354.5], ["M9", 105.08, 358.5], ["M9", 105.08, 362.5], ["M9", 105.08, 366.5], ["M9", 105.08, 370.5],
    ["M9", 155.08, 354.5], ["M9", 155.08, 358.5], ["M9", 155.08, 362.5], ["M9", 155.08, 366.5], ["M9", 155.08, 370.5],
    ["M9", 205.08, 354.5], ["M9", 205.08, 358.5], ["M9", 205.08, 362.5], ["M9", 205.08, 366.5], ["M9", 205.08, 370.5],
    ["M9", 255.08, 354.5], ["M9", 255.08, 358.5], ["M9", 255.08, 362.5], ["M9", 255.08, 366.5], ["M9", 255.08, 370.5],
    ["M9", 5.08, 404.5], ["M9", 5.08, 408.5], ["M9", 5.08, 412.5], ["M9", 5.08, 416.5], ["M9", 5.08, 420.5],
    ["M9", 55.08, 404.5], ["M9", 55.08, 408.5], ["M9", 55.08, 412.5], ["M9", 55.08, 416.5], ["M9", 55.08, 420.5],
    ["M9", 105.08, 404.5], ["M9", 105.08, 408.5], ["M9", 105.08, 412.5], ["M9", 105.08, 416.5], ["M9", 105.08, 420.5],
    ["M9", 155.08, 404.5], ["M9", 155.08, 408.5], ["M9", 155.08, 412.5], ["M9", 155.08, 416.5], ["M9", 155.08, 420.5],
    ["M9", 205.08, 404.5], ["M9", 205.08, 408.5], ["M9", 205.08, 412.5], ["M9", 205.08, 416.5], ["M9", 205.08, 420.5],
    ["M9", 255.08, 404.5], ["M9", 255.08, 408.5], ["M9", 255.08, 412.5], ["M9", 255.08, 416.5], ["M9", 255.08, 420.5],
    ["M9", 5.08, 454.5], ["M9", 5.08, 458.5], ["M9", 5.08, 462.5], ["M9", 5.08, 466.5], ["M9", 5.08, 470.5],
    ["M9", 55.08, 454.5], ["M9", 55.08, 458.5], ["M9", 55.08, 462.5], ["M9", 55.08, 466.5], ["M9", 55.08, 470.5],
    ["M9", 105.08, 454.5], ["M9", 105.08, 458.5], ["M9", 105.08, 462.5], ["M9", 105.08, 466.5], ["M9", 105.08, 470.5],
    ["M9", 155.08, 454.5], ["M9", 155.08, 458.5], ["M9", 155.08, 462.5], ["M9", 155.08, 466.5], ["M9", 155.08, 470.5],
    ["M9", 205.08, 454.5], ["M9", 205.08, 458.5], ["M9", 205.08, 462.5], ["M9", 205.08, 466.5], ["M9", 205.08, 470.5],
    ["M9", 255.08, 454.5], ["M9", 255.08, 458.5], ["M9", 255.08, 462.5], ["M9", 255.08, 466.5], ["M9", 255.08, 470.5],
    ["M9", 5.08, 504.5], ["M9", 5.08, 508.5], ["M9", 5.08, 512.5], ["M9", 5.08, 516.5], ["M9", 5.08, 520.5],
    ["M9", 55.08, 504.5], ["M9", 55.08, 508.5], ["M9", 55.08, 512.5], ["M9", 55.08, 516.5], ["M9", 55.08, 520.5],
    ["M9", 105.08, 504.5], ["M9", 105.08, 508.5], ["M9", 105.08, 512.5], ["M9", 105.08, 516.5], ["M9", 105.08, 520.5],
    ["M9", 155.08, 504.5], ["M9", 155.08, 508.5], ["M9", 155.08, 512.5], ["M9", 155.08, 516.5], ["M9", 155.08, 520.5],
    ["M9", 205.08, 504.5], ["M9", 205.08, 508.5], ["M9", 205.08, 512.5], ["M9", 205.08, 516.5], ["M9", 205.08, 520.5],
    ["M9", 255.08, 504.5], ["M9", 255.08, 508.5], ["M9", 255.08, 512.5], ["M9", 255.08, 516.5], ["M9", 255.08, 520.5],
    ["M9", 5.08, 554.5], ["M9", 5.08, 558.5], ["M9", 5.08, 562.5], ["M9", 5.08, 566.5], ["M9", 5.08, 570.5],
    ["M9", 55.08, 554.5], ["M9", 55.08, 558.5], ["M9", 55.08, 562.5], ["M9", 55.08, 566.5], ["M9", 55.08, 570.5],
    ["M9", 105.08, 554.5], ["M9", 105.08, 558.5], ["M9", 105.08, 562.5], ["M9", 105.08, 566.5], ["M9", 105.08, 570.5],
    ["M9", 155.08, 554.5], ["M9", 155.08, 558.5], ["M9", 155.08, 562.5], ["M9", 155.08, 566.5], ["M9", 155.08, 570.5],
    ["M9", 205.08, 554.5], ["M9", 205.08, 558.5], ["M9", 205.08, 562.5], ["M9", 205.08, 566.5], ["M9", 205.08, 570.5],
    ["M9", 255.08, 554.5], ["M9", 255.08, 558.5], ["M9", 255.08, 562.5], ["M9", 255.08, 566.5], ["M9", 255.08, 570.5],
]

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
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["trk_data[127]", "trk_data[126]", "trk_data[125]", "trk_data[124]",
          "trk_data[123]", "trk_data[122]", "trk_data[121]", "trk_data[120]",
          "trk_data[119]", "trk_data[118]", "trk_data[117]", "trk_data[116]",
          "trk_data[115]", "trk_data[114]", "trk_data[113]", "trk_data[112]"]
reason = "bits 127:112 of the track word and of the trailer word are zero by the specification, section 3.4"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]",
          "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]",
          "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]",
          "s_axi_wdata[19]", "s_axi_wdata[18]", "s_axi_wstrb[3]"]
reason = "the widest register holds 18 bits, so write data above bit 17 are dropped and byte 3 selects nothing"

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

# In func the tiles' scan inputs are blocked by scan_en low inside the tiles,
# which their timing views cannot show, so the constraints drop these paths.
[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["func"]
reason = "scan data, unused in functional operation: scan_en is held low, so every scan flop takes its functional input"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the top's own chains are stitched in placement"

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze (project plan, RTL freeze and outlines)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_width_um"
min    = 299.483
max    = 299.485

[[goal]]
figure = "die_height_um"
min    = 575.639
max    = 575.641
