# Partition ste_track_l8 of the eight-lane grade: what differs from the base

set top_module          ste_track_l8

# Outline (specification, section Sizes of the eight-lane grade): the routed
# base partition carried 1.09 times its synthesized area with scan flops, and
# the logic strip is widened until the die closes at 1.5 to 1 with the base
# grade's column. The floorplan stops if the netlist gives another outline.
set placement_growth    1.09
set logic_strip_width   251.04
set partition_outline   {1045.92 1047.06}

# TopMetal1 straps centred across the wider outline: at the base grade's
# offset the eighteenth strap lands on the east edge, and its via stacks
# take the Metal5 pins' room
set top_strap_offset    37.12

# Placed timing read at the endpoints of the paths that grow with the lane
# count: the normalizer's lag selection, the lane feed's window row and the
# multipliers that the reference sample reaches
set placed_watch {
  normalizer   u_normalizer.*
  lane_feed    u_lane_feed.*
  multipliers  g_lane*.u_lane.product*
}

# Spare groups for metal-only fixes (specification, section Spare cells):
# every register within 150 um of a group's flop on its clock, and at least
# 1% of the standard-cell area
set spare_group_cells {
  sdfrbp_1 2
  mux2_1   1
  nand2_1  2
  nor2_1   2
  xor2_1   1
  a21oi_1  1
  o21ai_1  1
  inv_1    2
  buf_4    1
}
set spare_clocks        {clk_core}
set spare_reach         150.0
set spare_area_share    0.01
set spare_pitch         25.0

# test_mode is held by case analysis in every reading of the flow
set held_case_ports     {test_mode}
