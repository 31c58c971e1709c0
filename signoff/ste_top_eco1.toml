include = "signoff/ste_top.limits.toml"
design = "designs/ste_top_eco1.json"
patience = 4

# The patched RTL's synthesis by the frozen script is the reference netlist
[files]
synth = "build/eco1/ste_top/synth.v"
def = "build/ste_top_eco1/final.def"
gds = "build/ste_top_eco1/final.gds"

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

# Mutants are drawn from the modules that ECO 1 changes. The others are the
# release 1.2 RTL unchanged, whose mutants that release's sign-off drew. The
# partition is a macro at this level.
[[mutants.keep]]
module = "ste_bus_stage"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_clock_gate"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_fit_divider"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_fusion"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_reset_sync"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_result_stream"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_status"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_strain"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_track"
reason = "unchanged by ECO 1"

[[mutants.keep]]
module = "ste_volume_store"
reason = "unchanged by ECO 1"

# Power over the workload's steady state, between the first and last frame ends
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Hand-off views of the top, which make views-update commits from the routed top
[[rebuilt]]
committed = "views/ste_top.lef"
built = "build/views/ste_top/ste_top.lef"

[[rebuilt]]
committed = "views/ste_top_*.lib"
built = "build/views/ste_top/ste_top_*.lib"

# ECO 1 against release 1.2's routed top as make rebuilds it. The change
# retires the cells listed under except: the old logic of the twenty register
# and clock-gate inputs that the change moves to new logic, and the hold
# buffers on those inputs' old nets (make eco1-compare lists them).
[frozen]
start = "build/ste_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_08688_", "_08707_", "_08708_", "_08736_", "_08743_", "_08744_",
          "_08863_", "_08864_", "_09130_", "_09131_", "_09132_", "_09134_",
          "_09135_", "_09952_", "_09953_", "_09954_", "_09955_", "_09956_",
          "_11898_", "_11899_", "_11900_", "_11901_", "_13413_", "_13415_",
          "_13420_", "_13421_", "_13422_", "_13424_", "_13427_", "_13428_",
          "_13429_", "_13430_", "_13431_", "_13432_", "_13433_", "_13434_",
          "_13435_", "_13437_", "_13438_", "_13439_", "_13440_", "_13441_",
          "_13446_", "_13447_", "_13448_", "_13449_", "_13450_", "_13452_",
          "_13453_", "_13454_", "_13456_", "_13457_", "_13458_", "hold6447",
          "hold6448", "hold6449", "hold6450", "hold6451", "hold6452",
          "hold6459", "hold6460", "hold6461", "hold6462", "hold6463",
          "hold6464", "hold6479", "hold6480", "hold6532", "hold6533",
          "hold6534", "hold6535", "hold6544", "hold6545", "hold6548",
          "hold6549", "hold7120", "hold7246", "hold7247", "hold7951"]
reason = "the cells that ECO 1 retires: the replaced logic and hold buffers of the inputs that it moves to new logic"

# Bounds derived from the netlist comparison before the run (run record of
# ECO 1): 331 copied cells (76 registers, 255 logic), a tie cell for each new
# register, at most one leaf buffer for every eight new registers and one
# input buffer for each of the three inputs read for the first time, 420 in
# all, with half as many again for repair, as the top's own layout added to
# its synthesized cells; the 79 retired cells; no start cell moved; and the
# 654 nets that the patch touches with one and a half times as many again for
# the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 630

[[goal]]
figure = "cells_removed"
max = 79

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1635
