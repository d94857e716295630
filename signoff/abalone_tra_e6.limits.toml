# ------------------------------------------------------------------------------
# abalone_tra_e6.limits.toml
# Sign-off limits of the six-engine derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 280000                      # twice the planned 138,000

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"      # TopMetal2 is left to the chip

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.23]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "det_*"
modes     = ["func"]
input_ns  = [0.0, 3.85]

[[timing.port]]
name      = "c1_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "pass_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = "pass_out_*"
modes     = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# 3,840 byte pairs per 2,048-cycle data set
[[goal]]
figure = "bench_pairs_per_kcycle"
min    = 1875

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 62% utilization of the netlist at the derivative's RTL freeze: 3138.24 x 2241.54 um
[[goal]]
figure = "die_area_um2"
max    = 7035000

# Rectangle 1.4 times wider than high
[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.39
max    = 1.41
