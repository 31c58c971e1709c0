include = "signoff/ste_top_l8.limits.toml"
design = "designs/ste_top_l8_eco3.json"
patience = 4

# The patched RTL's synthesis by the frozen script is the reference netlist
[files]
synth = "build/l8/eco3/ste_top_l8/synth.v"
def = "build/l8/ste_top_l8_eco3/final.def"
gds = "build/l8/ste_top_l8_eco3/final.gds"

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

# The eight-lane partition after ECO 3, from its own build folder, whose
# levels check reads the ECO'd partition's own sign-off run
[[macro]]
name = "ste_track_l8"
lef = "build/l8/ste_track_l8_eco3/ste_track_l8.lef"
gds = "build/l8/ste_track_l8_eco3/final.gds"
lib = { slow = "build/l8/ste_track_l8_eco3/ste_track_l8_slow.lib", typical = "build/l8/ste_track_l8_eco3/ste_track_l8_typ.lib", fast = "build/l8/ste_track_l8_eco3/ste_track_l8_fast.lib" }
report = "build/signoff/ste_track_l8_eco3/report.json"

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

# Register bits that the register map leaves reserved: bits 15 to 31 belong
# to no field of any register, so the strobes of the upper two bytes select
# nothing (interface specification, section Configuration registers). Bits 5
# to 7 carry MINIMUM_SCORE from release 1.3 on.
[[allow]]
what = "unread_input"
names = ["axi_wdata[15]",
         "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
         "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
         "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "reserved bits of the configuration registers are ignored on writes"

# The upper four bits of each 16-bit sample lane carry no sample bits
# (interface specification, section Ports)
[[allow]]
what = "unread_input"
names = ["rf_in_data[12]", "rf_in_data[13]", "rf_in_data[14]",
         "rf_in_data[15]", "rf_in_data[28]", "rf_in_data[29]",
         "rf_in_data[30]", "rf_in_data[31]", "rf_in_data[44]",
         "rf_in_data[45]", "rf_in_data[46]", "rf_in_data[47]",
         "rf_in_data[60]", "rf_in_data[61]", "rf_in_data[62]",
         "rf_in_data[63]"]
reason = "bits [16n+15:16n+12] of rf_in_data are ignored"

# Mutants are drawn from the module that ECO 3 changes at this level, the
# register file, and from the level's own top module, which cannot be kept.
# The others are release 1.6's RTL unchanged, whose mutants that release's
# sign-off drew. The partition is a macro at this level, and the fusion,
# peak search, strain and result stream lie inside the estimator, which is
# kept whole.
[[mutants.keep]]
module = "ste_bus_stage"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_clock_gate"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_dispatcher"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_estimator"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_reset_sync"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_status"
reason = "unchanged by ECO 3"

[[mutants.keep]]
module = "ste_track_l8"
reason = "unchanged by ECO 3"

# Power over the workload's steady state, between the first and last frame ends
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Hand-off views of the top, which make GRADE=l8 views-update commits from
# the routed top
[[rebuilt]]
committed = "views/l8/ste_top_l8.lef"
built = "build/l8/views/ste_top_l8/ste_top_l8.lef"

[[rebuilt]]
committed = "views/l8/ste_top_l8_*.lib"
built = "build/l8/views/ste_top_l8/ste_top_l8_*.lib"

# The spare cells that ECO 3 leaves unused, listed from the ECO'd level's
# spare report (make GRADE=l8 spare-exceptions-update)
[[rebuilt]]
committed = "signoff/ste_top_l8_eco3.spares.toml"
built = "build/l8/ste_top_l8_eco3/ste_top_l8_eco3.spares.toml"

# ECO 3 against release 1.6's ECO'd top as make rebuilds it: a metal-only
# change, so every cell, fill included, keeps its master and place. The
# layers listed are held as released (make GRADE=l8 eco3-changes gives the
# layers that the fix changes).
[frozen]
start = "build/l8/ste_top_l8_eco2/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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
