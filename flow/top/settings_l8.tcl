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
