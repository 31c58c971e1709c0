# Top level ste_top: layout settings by stage

set top_module    ste_top
set sram_masters  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set partition     ste_track

# Floorplan
set die_aspect          1.5
set track_pitch_x       0.48
set track_pitch_y       0.42
set column_gap          30.24
set edge_margin_x       10.08
set edge_margin_y       10.08
set logic_strip_width   200.16
set sram_halo           10.08
set bus_region_width    252.00

# Outlines that the grade fixes (specification, sections Sizes at RTL freeze
# and Sizes of the eight-lane grade): the floorplan stops on a partition
# abstract or a die of another size
set partition_outline   {995.04 1013.04}
set die_outline         {3158.88 2106.30}

# 142 tracks of 0.42 um between the partition rows keep the north row's pins
# on the top's tracks. Stacked banks stay within the 60 um limit for plain
# channels. A corridor of 75.6 um with 40 um between banks left 1475
# congested places in the first global route of the top, and these 124.
set row_gap             59.64
set bank_spacing        59.64
set corridor_height     151.20
set skew_banks          {*skew*}
set boundary_banks      {*boundary*}
set bus_stage_west      {u_bus_west.*}
set bus_stage_east      {u_bus_east.*}
set signal_layers       {Metal2 TopMetal1}
set clock_port          clk_core
set clock_pin_layer     Metal4

# Partitions: name, corner of the die, orientation (pins toward the column)
set partitions {
  u_track0 north_west R0
  u_track1 north_east MY
  u_track2 south_west MX
  u_track3 south_east R180
}

# Pin sides by prefix, and the layers allowed on each side
set pin_sides {
  clk_core     north
  clk_axi      north
  rst_core_n   north
  axi_aresetn  north
  rf_in_*      north
  axi_*        north
  res_*        south
  scan_*       south
  test_mode    south
  clk_rfbus    west
  rst_rfbus_n  west
  rfbus_in*    west
  rfbus_out*   east
}
set pin_layers_by_side {
  north {Metal2 Metal4}
  south {Metal2 Metal4}
  west  {Metal3 Metal5}
  east  {Metal3 Metal5}
}

# Power grid
set rail_width          0.44
set sram_strap_width    2.20
# Twice the partition's pitch: the column's signals cross the banks on Metal5
set sram_strap_pitch    45.36
set metal_top1_width    4.00
set metal_top1_pitch    60.48
# TopMetal2 stays at 5 um or less, so its wide-line spacing rule never applies
set metal_top2_width    4.00
set metal_top2_pitch    40.00
# The chip's ring feeds both ends of every TopMetal2 strap
set feed_layer          TopMetal2

# Scan: the top's own chains on scan_in and scan_out 79 to 64
set scan_chains         16
set scan_chain_offset   64
set scan_chain_limit    250
# Chains per clock in port order; the constraints time each pair of scan ports on its chain's clock
set scan_chain_clocks   {
  clk_axi    1
  clk_core  13
  clk_rfbus  2
}
set scan_enable_port    scan_en
set test_mode_port      test_mode
set first_stages        {first_stage stages[0]}

# Placement
set output_port_buffer  sg13g2_buf_4
set input_port_buffer   sg13g2_buf_4
# The column's rows are about a quarter full. At 0.55 the placer packed the
# scheduler's logic for a boundary bank's pins into the mouth of that bank's
# channel, where global routing overflowed most.
set place_density       0.45

# Global route of the placed design: Metal2 keeps room for pin access
set route_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Reports: keep-out around every macro and partition
set macro_halo_x        $sram_halo
set macro_halo_y        $sram_halo

# Clock trees. Trunk nets (those that drive a clock buffer, inverter or
# partition clock pin) are on Metal4 and Metal5 at twice minimum width and
# spacing. The Liberty fanout limit of 8 binds the tree too, and the builder
# aims at 0.25 ns so that routed clock pins stay under the 0.5 ns limit.
set clock_ports            {clk_core clk_axi clk_rfbus}
set trunk_layers           {Metal4 Metal5}
set trunk_cell             sg13g2_buf_16
set trunk_port_offset      20.0
set trunk_edge_offset      10.0
# sg13g2_buf_2 only drives sink clusters: inside the tree both its pins are
# trunk pins, two tracks apart, too close for two double-width via stacks
set clock_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer      sg13g2_buf_8
set clock_cluster_size     8
set clock_cluster_diameter 100
set clock_max_slew         0.25
set clock_max_skew         0.15

# Load limit on tree nets at placement estimates, two thirds of the 0.3 pF
# limit, since the builder prices trunks at default width
set trunk_load_limit       0.20
# The column's band buffers are hand-placed and keep their nets whole
set split_band_trunks      0

# Trunk drops from Metal5 kept out of a strip along every macro edge
set trunk_drop_layer       Via4
set trunk_drop_strip       0.68

# Balance of the partitions against the column and of clk_axi against
# clk_core, in steps of one small buffer
set balance_cell           sg13g2_buf_1
set balance_step           0.100
set balance_limit          32

# A chain of balance buffers stands in one place, and abutted cells had a
# link joined on Metal2 and Metal3 below the trunk layers: each keeps two
# empty sites on both sides
set balance_buffers        {clk_core_wait* clk_core_delay_* clk_axi_delay*}
set balance_padding        2

# Extraction for the repair on routed wires, fitted to the sign-off's
# extraction of the routed top: capacitance of each layer scaled to what the
# sign-off reads at the slow corner (its nominal times 1.12), and the
# sign-off's vias, ten times the platform's estimate values (kohm)
set routed_via_rc {
  Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3
}
set routed_cap_scale {
  Metal2    1.080
  Metal3    1.106
  Metal4    1.116
  Metal5    1.091
  TopMetal1 1.000
}

# Repair after the tree, setup at slow and hold at slow and fast
set repair_corners         {slow fast}
set setup_margin           0.05
# Extra setup in hand on SRAM read paths (flow/top/read_margins.sdc)
set sram_read_margin       0.30
set hold_margin            0.10
set design_margin          20
set routed_design_margin   3
set test_mode_driver       sg13g2_buf_16
set test_mode_branch_driver sg13g2_buf_8
set weak_driver_cells      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}
set test_mode_reach        600

# Hold at the input ports in shift, on the routed wires: a delay cell a round
# before each port's way round the reset synchronizers
set port_hold_cell              sg13g2_dlygate4sd3_1
set port_hold_rounds            4
set port_hold_reach             20.0
set port_hold_output_reach      80.0
set port_hold_setup_room        1.0
# The partition's routed netlist, from the grade's build folder
if {[info exists ::env(FLOW_PARTITION_NETLIST)]} {
  set port_hold_partition_netlist $::env(FLOW_PARTITION_NETLIST)
}

# Rounds of trunk pins redrawn as via stacks and the router's repair around
# them, and rounds of moves for cells whose pins still need a jog
set trunk_rounds           4
set trunk_moves            6

# Antennas, on the partitions' edges and after global route
set antenna_diode          sg13g2_antennanp
set antenna_margin         10

# Finish
set fill_cells             {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_pattern           sg13g2_fill_*

# Corridor congestion picture: the middle of the die, a bank's height above
# and below the corridor
set corridor_picture_span   0.30
set corridor_picture_margin 80.0

# A speed grade other than the base overrides some of the above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(FLOW_GRADE).tcl]
}
