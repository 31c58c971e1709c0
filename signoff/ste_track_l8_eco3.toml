include = "signoff/ste_track_l8.limits.toml"
design = "designs/ste_track_l8_eco3.json"

# The patched RTL's synthesis by the frozen script is the reference netlist
[files]
synth = "build/l8/eco3/ste_track_l8/synth.v"
def = "build/l8/ste_track_l8_eco3/final.def"
gds = "build/l8/ste_track_l8_eco3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ste_track.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_track.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, which needs the
# top's skew-bank memory too
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"

# Partition budgets, as in the base grade. Every hop between a partition and
# the top has a register at each end, so the outside keeps 60% of the period
# and the partition 40%.
[[timing.port]]
name = ["rst_core_n", "rf_wr_*", "cfg_*", "llr_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Test ports arrive from the top's ports, which take a quarter, and then cross
# the top's tree, so half the period stays outside the partition.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Power over the workload's steady state, between the first and last frame ends
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# The top carries 12-bit samples in 16-bit lanes and the partition reads only
# the sample bits (interface specification, section Ports)
[[allow]]
what = "unread_input"
names = ["rf_wr_data[12]", "rf_wr_data[13]", "rf_wr_data[14]", "rf_wr_data[15]",
         "rf_wr_data[28]", "rf_wr_data[29]", "rf_wr_data[30]", "rf_wr_data[31]",
         "rf_wr_data[44]", "rf_wr_data[45]", "rf_wr_data[46]", "rf_wr_data[47]",
         "rf_wr_data[60]", "rf_wr_data[61]", "rf_wr_data[62]", "rf_wr_data[63]"]
reason = "the upper four bits of each 16-bit sample lane carry no sample bits and are ignored"

# Synthesis joins the output queue's last flags with its word count, which is
# equal from reset on. ECO 3 leaves the queue as it is in ste_track_l8.
[[retimed]]
registers = ["u_llr_fifo.entry_last*"]
reason = "the last flags of the output queue are merged with equal registers that hold the same values from reset on"

# Hand-off views of the partition, which make GRADE=l8 views-update commits
# from the routed partition
[[rebuilt]]
committed = "views/l8/ste_track_l8.lef"
built = "build/l8/views/ste_track_l8/ste_track_l8.lef"

[[rebuilt]]
committed = "views/l8/ste_track_l8_*.lib"
built = "build/l8/views/ste_track_l8/ste_track_l8_*.lib"

# Mutants are drawn from the module that ECO 3 changes, the normalizer, and
# from the level's own top module, which cannot be kept. The others are
# release 1.5's RTL unchanged, whose mutants that release's sign-off drew.
# The reference store, the sample queues and the tile memories lie inside
# the lane feed and the tile buffer, which are kept whole.
[[mutants.keep]]
module = "ste_clock_gate"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_divide_stage"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_lane"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_lane_feed"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_llr_fifo"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_llr_map"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_reset_sync"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_tile_buffer"
reason = "unchanged by ECO 3"

# The spare cells that ECO 3 leaves unused, listed from the ECO'd level's
# spare report (make GRADE=l8 spare-exceptions-update)
[[rebuilt]]
committed = "signoff/ste_track_l8_eco3.spares.toml"
built = "build/l8/ste_track_l8_eco3/ste_track_l8_eco3.spares.toml"

# ECO 3 against release 1.5's routed partition as make rebuilds it: a
# metal-only change, so every cell, fill included, keeps its master and
# place. The layers listed are held as released (make GRADE=l8 eco3-changes
# gives the layers that the fix changes).
[frozen]
start = "build/l8/ste_track_l8/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
