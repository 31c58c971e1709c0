# ECO 3 route, at both levels

# Worst setup paths (slow corner) and hold paths (fast corner) whose nets the
# router must leave as they are
set eco_held_paths 20

# Touched nets route on Metal2 and Metal3, so that the masks from Via3 up
# stay as released
set eco_top_layer Metal3

# Untouched nets with any wire on this layer or above, within the margin
# (um) of a touched net's pins, are held as fixed metal, since the router
# would otherwise move their upper wires beside the new branches
set eco_held_layer Metal4
set eco_window_margin 20.0

# Candidate spares: the groups nearest the logic that the change joins, and
# the nets that it reads, whose slack and layers the report gives
set eco_candidate_groups 5
if {$::env(FLOW_LEVEL) eq "track"} {
  set eco_clocks {clk_core}
  set eco_anchors {
    normalizer {{u_normalizer.zero1$_DFF_P_} _30991_ _30990_ _30989_ _30988_}
  }
  set eco_taps {
    {u_normalizer.scaled0[10]} {u_normalizer.scaled0[11]} _15573_ _15574_ _15575_ _15569_
  }
  set eco_endpoints {{u_normalizer.zero1$_DFF_P_/D}}
} else {
  set eco_clocks {clk_core clk_axi}
  set eco_anchors {
    registers {{u_registers.axi_rdata[0]$_SDFF_PP0_} {u_registers.axi_rdata[1]$_SDFF_PP0_} {u_registers.axi_rdata[2]$_SDFF_PP0_}}
  }
  set eco_taps {
    eco2_id_mapped eco2_index_even_low eco2_read_data2_n net7268 net7295 net7384
  }
  set eco_endpoints {{u_registers.axi_rdata[0]$_SDFF_PP0_/D} {u_registers.axi_rdata[1]$_SDFF_PP0_/D} {u_registers.axi_rdata[2]$_SDFF_PP0_/D}}
}
