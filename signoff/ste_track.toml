include = "signoff/ste_track.limits.toml"
design = "designs/ste_track.json"

[files]
synth = "build/ste_track/synth.v"
def = "build/ste_track/final.def"
gds = "build/ste_track/final.gds"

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

# Partition budgets. Every hop between a partition and the top has a register
# at each end, so the outside keeps 60% of the period and the partition 40%.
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
# equal from reset on. make equiv-track proves the partition's netlist equal to
# the RTL from reset, these flags included.
[[retimed]]
registers = ["u_llr_fifo.entry_last*"]
reason = "the last flags of the output queue are merged with equal registers that hold the same values from reset on"

# Hand-off views of the partition, which make views-update commits from the
# routed partition
[[rebuilt]]
committed = "views/ste_track.lef"
built = "build/views/ste_track/ste_track.lef"

[[rebuilt]]
committed = "views/ste_track_*.lib"
built = "build/views/ste_track/ste_track_*.lib"
