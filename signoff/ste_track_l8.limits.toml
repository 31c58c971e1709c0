# Tracking partition ste_track at eight lag lanes, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 16,000 cells, which the specification plans at eight lanes
cells = 32000

# The 3% static drop per rail is shared with the top level, which takes 2.0%
[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 1.0

# Core clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Signals up to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Partition outline of the eight-lane grade, fixed before placement from 52% utilization: 1,045.92 x 1,047.06 um
[[goal]]
figure = "die_area_um2"
max = 1095141
