# ======================================================================
# wdec_slice.limits.toml
# Sign-off limits of the decoder slice
# ======================================================================

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# Die of 129.060 x 196.560 um, fixed at RTL freeze by 52% utilization
[[goal]]
figure = "die_area_um2"
min = 25300.0
max = 25370.0
