# Top level over the eight-lane partition ste_track_l8: what differs from the base

set partition           ste_track_l8

# Outlines (specification, section Sizes of the eight-lane grade): the die
# closes at 1.5 to 1 with the base grade's column, 1,088.64 um
set partition_outline   {1045.92 1047.06}
set die_outline         {3261.12 2174.34}

# A band buffer's net may be split like any heavy trunk: on the taller die
# the north stack's west inner band drove 317.6 fF routed, over the 0.3 pF
# limit (run record of the eight-lane grade). The split puts the band's
# registers one buffer later than the others, which gives the boundary
# banks' reads their setup margin and costs the scan inputs hold. A copy
# beside the band buffer ("beside") took 87 ps of setup for 41 ps of hold
# (run record of release 1.4), so the split stays below the buffer.
set split_band_trunks   1

# Spare groups for metal-only fixes (specification, section Spare cells).
# The register file's groups take clk_axi; the pass-through bus's stages on
# clk_rfbus get none.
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
set spare_clocks        {clk_core clk_axi}
set spare_reach         150.0
set spare_area_share    0.01
set spare_pitch         25.0

# test_mode is held by case analysis in every reading of the flow, and the
# tree stage's strong branch drivers must survive the later repairs
set held_case_ports     {test_mode}

# With the spare-cell partition's views the tree is about 0.2 ns deeper, and
# it clocks the dispatcher's configuration registers 0.73 ns before the
# registers' mean at the slow corner (0.50 ns in release 1.4). The reset
# input reaches them with its 4.5 ns budget counted from that mean, so they
# wait behind three balance buffers. The registers launch with over 3 ns to
# spare; the hold repair pads the reset's way in again, so setup there rose
# from +0.018 to +0.074 ns (run record of release 1.5).
set late_clock_gates    {u_dispatcher.u_configuration_gate.u_cell 3}

# Delay cells that the hold repair put on data pins which the reset input
# also reaches are made smaller where hold keeps 0.15 ns at the fast corner:
# paths short of 0.2 ns of setup after repair
set hold_pad_trim       {0.2 0.15}

# The reset input's paths carry this much more setup in the layout's timing
# (read_margins.sdc), for flat timing's tighter reading of them
set reset_input_margin  0.15

# The sign-off holds registers on port paths within 0.5 ns of their clock's
# mean. The deeper tree left two of the dispatcher's capture registers 0.516
# ns early (record run on a73c074), where the global route's estimate read
# 0.392 ns, so after the repairs there every port register is kept within
# 0.35 ns. Done in the tree stage, the same step moved the global route's
# overflow from 77 to 146 gcell edges for three buffers.
set port_register_lead  0.35
