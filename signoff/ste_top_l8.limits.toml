# Top level ste_top over eight-lane partitions, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 13,000 cells of the top level's own logic
cells = 26000

# The 3% static drop per rail is shared with the partitions, which take 1.0%
[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 1.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_rfbus"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan ports get a quarter of their clock's period each way, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional interfaces
[[timing.port]]
name = ["rf_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["rfbus_in*"]
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = ["rfbus_out*"]
modes = ["func"]
output_ns = [0.0, 5.6]

# Functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# A neighbouring block's buffer and input on a short wire
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Signals up to TopMetal1, TopMetal2 for the chip's power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core cycles per kernel of the whole block, 8 x ceil(64 / lanes), at eight lag lanes
[[goal]]
figure = "bench_kernel_cycles"
max = 64

# Die outline of the eight-lane grade, fixed before placement: 3,261.12 x 2,174.34 um, 1.5 wide to 1 tall
[[goal]]
figure = "die_area_um2"
max = 7090784
