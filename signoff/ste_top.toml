include = "signoff/ste_top.limits.toml"
design = "designs/ste_top.json"
patience = 4

[files]
synth = "build/ste_top/synth.v"
def = "build/ste_top/final.def"
gds = "build/ste_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ste_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ste_track"
lef = "build/ste_track/ste_track.lef"
gds = "build/ste_track/final.gds"
lib = { slow = "build/ste_track/ste_track_slow.lib", typical = "build/ste_track/ste_track_typ.lib", fast = "build/ste_track/ste_track_fast.lib" }

# Resets enter beside their interfaces and keep those budgets
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["rst_rfbus_n"]
modes = ["func"]
input_ns = [0.0, 6.25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"

# Power over the workload's steady state, between the first and last frame ends
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
