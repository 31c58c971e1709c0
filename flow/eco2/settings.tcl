# ECO 2 route

# Worst setup paths (slow corner) and hold paths (fast corner) whose nets the
# router must leave as they are
set eco_held_paths 20

# Candidate spares: the groups nearest each part of the change, with the
# cells whose logic that part joins
set eco_candidate_groups 5
set eco_clocks {clk_core clk_axi}
set eco_anchors {
  scheduler {_08674_ _08676_ _08677_ _08680_ {u_estimator.u_scheduler.outstanding[1]$_DFFE_PP_}}
  registers {{u_registers.axi_rdata[2]$_SDFF_PP0_} {u_registers.axi_rdata[0]$_SDFF_PP0_} _13683_ _13685_ _13694_ _08931_}
}

# The touched nets are routed on Metal2 to Metal4: Metal5 carries the clock
# trunks and partition pins, and leaving it alone keeps its masks
set eco_top_layer Metal4
