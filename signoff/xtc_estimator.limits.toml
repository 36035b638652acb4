# Estimator, a hardened partition of xtc_top (one instance)
kind = "block"
kit = "asap7"

# Twice the planned 19,000 cells, because synthesis settings alone move the count by half
cells = 38000

[limits]
# Half a percent of the 3% static drop budget; the top level takes 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 78.03 x 137.16 um, which places the estimator at its starting utilization of 52%
[[goal]]
figure = "die_area_um2"
max = 10810
