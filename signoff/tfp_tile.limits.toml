# ------------------------------------------------------------------------------
# tfp_tile.limits.toml
# Fit tile limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_tile_latency_cycles"
max    = 36

# Outline fixed at RTL freeze: 123.660 x 63.180 um die, sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max    = 7813.0
