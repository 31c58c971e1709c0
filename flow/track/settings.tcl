# Partition ste_track: layout settings by stage

set top_module    ste_track
set sram_masters  {RM_IHPSG13_1P_512x64_c2_bm_bist}

# Floorplan
set utilization_target  0.52
set track_pitch_x       0.48
set track_pitch_y       0.42
set sram_halo           10.08
set logic_strip_width   200.16
set reference_sram      {*reference_sram*}
set search_sram         {*search_sram*}
set signal_layers       {Metal2 Metal5}

# Repair buffers and resizing add to the netlist's area (scan flops in): the
# placed partition came out at 1.057 times the netlist's area
set placement_growth    1.06

# Pins on the east edge, as fractions of the height from the south. Every
# copy has its south-east corner nearest the die centre, so the busy streams
# sit low on the edge.
set pin_layers          {Metal3 Metal5}
set clock_port          clk_core
set clock_pin_layer     Metal5
set clock_pin_height    0.46

# The clock pin takes the top's trunk at its full width: 0.42 um tall (one
# track, over the rule's 0.40) and 1.44 um deep (three columns), so the
# router's access point and the wire's end both lie on the pin
set clock_pin_size      {1.44 0.42}
set clock_pin_clearance 1.26
set pin_bands {
  llr_*     0.02 0.20
  rf_wr_*   0.20 0.45
  cfg_*     0.45 0.50
  rst_*     0.50 0.52
  test_mode 0.52 0.53
  scan_*    0.53 0.70
}
set pin_sides {
  *  east
}
set pin_layers_by_side {
  east {Metal3 Metal5}
}

# Power grid
set rail_width          0.44
set sram_strap_width    2.20
set sram_strap_pitch    22.68
set top_strap_layer     TopMetal1
set top_strap_width     4.00
set top_strap_pitch     60.48
set top_strap_offset    15.12

# Scan
set scan_chains         16
set scan_chain_offset   0
set scan_chain_limit    250
set scan_chain_clocks   {clk_core 16}
set scan_enable_port    scan_en
set test_mode_port      test_mode
set first_stages        {first_stage stages[0]}
set scan_order_by_gate  1

# Placement
set output_port_buffer  sg13g2_buf_8
set input_port_buffer   sg13g2_buf_4
set place_density       0.62

# Constant SRAM inputs share a tie cell per run of adjacent pins
set block_tie_loads     8
set block_tie_span      25.0

# Global route of the placed design: Metal2 keeps room for pin access
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Reports and checks: keep-out around each SRAM
set macro_halo_x $sram_halo
set macro_halo_y $sram_halo

# Clock tree. Leaves of eight keep to the fanout limit. The builder aims at
# 0.25 ns at the slow corner, which keeps register clock pins near 110 ps at
# the typical one, under the sign-off's 150 ps there.
set clock_ports         {clk_core}
# sg13g2_buf_2 only drives sink clusters: inside the tree both its pins are
# trunk pins, two tracks apart, too close for two double-width via stacks
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer   sg13g2_buf_4
set clock_cluster_size  8
set clock_max_slew      0.25
set clock_max_skew      0.15

# The builder balances each clock gate's subtree on its own. Branches are
# balanced again at the fast corner, where hold binds: a buffer after a
# branch's root net delays it by about 0.06 ns there, and nets with at least
# the threshold of room get one, round by round.
set clock_balance_cell      sg13g2_buf_4
set clock_balance_corner    fast
set clock_balance_threshold 0.035
set clock_balance_rounds    8
set trunk_layers        {Metal4 Metal5}

# Trunk drops from Metal5 kept out of a strip along every macro edge
set trunk_drop_layer    Via4
set trunk_drop_strip    0.68

# Repair after the tree, setup at slow and hold at slow and fast. Hold
# margins by endpoint class, derived in the specification (section on hold
# margins): the sign-off's hold of 0.101 ns plus the most that the sign-off
# reads below the flow at that class's ends. The flow's constraints carry
# the flops' and SRAMs' share on their clock pins.
set repair_corners      {slow fast}
set setup_margin        0.05
set hold_margin         0.110
set flop_hold_margin    0.135
set sram_hold_margin    0.130
# Hold repair pads only the ends under their margin, and keeps nothing in
# hand past it at ends that meet it
set hold_missed_only    1

# Rounds of trunk pins redrawn as via stacks and the router's repair around
# them, rounds of moves for cells whose pins still need a jog, and rounds
# of the finish's repair of the tapers that the redraw keeps
set trunk_rounds        4
set trunk_moves         6
set trunk_taper_repair  3

# Antenna repair on global routes
set antenna_diode       sg13g2_antennanp
set antenna_margin      10

# Finish
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_pattern        sg13g2_fill_*

# A speed grade other than the base overrides some of the above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_GRADE).tcl]
}
