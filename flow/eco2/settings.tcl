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

# The touched nets are routed on Metal2 and Metal3. Metal4 and Metal5 carry
# the clock trunks, and on Metal2 to Metal4 the router also moved nets on
# Metal5, whose masks now stay as released.
set eco_top_layer Metal3

# Nets that the change reads, whose slack the candidate report gives
set eco_taps {
  _01121_ _01123_ _01124_ net3270 {u_estimator.u_scheduler.outstanding[1]} _01472_
  _06130_ _06132_ _01378_ _06141_ net4445 net7384 net7295
}
