Eight-lane grade: layout runs
=============================

Both eight-lane levels run the base grade's stage scripts with the grade's
settings (``flow/track/settings_l8.tcl``, ``flow/top/settings_l8.tcl``) in
``build/l8``. The partition takes about 40 s from the netlist to the routed
database and the top about 4 minutes, on four threads. Figures below are the
flow's own unless marked as the sign-off's (``signoff run ... --only
slack,electrical``).

Placed timing
-------------

The placed partition (slow corner, scan flops, clock gates, derates and
uncertainty in, placement parasitics) had no failing endpoint. The paths that
grow with the lane count were read at their endpoints:

::

   clk_core           0.575       0.000         0
   normalizer        0.601 of  1743 endpoints, worst u_normalizer.product_low[22]$_DFF_P_/D
   lane_feed         0.636 of  3356 endpoints, worst u_lane_feed.u_reference.square[21]$_DFF_P_/D
   multipliers       0.638 of   576 endpoints, worst g_lane[6].u_lane.product[21]$_DFF_P_/D

The worst placed path is the reference SRAM's read, as in the base grade, and
the normalizer's lag selection (depth 32) comes next at +0.601 ns. None needed
a change before routing. The placed top had +0.190 ns on ``clk_core``.

Partition: pins against the TopMetal1 straps
--------------------------------------------

The first detailed route of the partition left 22 router violations, all
Metal5 spacing between pins on the east edge and ``VDD``:

::

   Metal Spacing  net:llr_data[61] net:VDD  (1045.2000, 203.8000) - (1045.2700, 203.8100) on Metal5
   Metal Spacing  net:rst_core_n net:VDD    (1045.2000, 544.0000) - (1045.2700, 544.0100) on Metal5

The TopMetal1 straps start at a quarter of their 60.48 um pitch, 15.12 um.
On the 995.04 um base outline the last strap ends 8 um from the east edge,
but on the 1,045.92 um outline an eighteenth strap lands at 1,043.28 um, on the
pin edge, and its via stacks down to the rails take the Metal5 pins' room. The
strap offset is now a setting, and the grade centres its 17 straps (offset
37.12 um, 37 um from either edge). The next route had no violation, with
setup +0.527 ns and hold +0.110 ns in the flow, +0.623 and +0.099 ns at
sign-off. The partition check reads 52.2% utilization on the routed partition,
against the 52% target (the base grade's partition has 53.3%).

Top: a band trunk over the load limit
-------------------------------------

The first routed top had setup -0.168 ns and hold +0.095 ns in the flow, and
+0.073 and +0.101 ns at sign-off, but sign-off's electrical check failed:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clk_core_north_stack_west_inner5576/X 317.6 fF (at most 300)

The column's band buffers are placed by hand and their nets were kept whole,
while the tree's other heavy trunks are split in two at the placement
estimates. On the taller die the north stack's west inner band came out over
the limit once routed at double width. A setting now lets the band nets split
like the others; the base grade keeps it off, so its layout does not change.
With it, three trunks were split, and sign-off passed electrical with setup
+0.330 ns and hold +0.035 ns (``scan_in[69]`` into a volume-store read
register, func at the fast corner).

Top: global route overflow
--------------------------

After repair the top's global route had 97 gcell edges over the adjusted
capacity by 105 tracks, against 49 by 50 in the base grade. The overflow sits
in the column's west strip north of the corridor (x 1,060 to 1,290 um, y 1,200
to 1,420 um) and in the channel beside ``u_track0``, on the nets of the
scheduler and the volume store's line and read registers, where the base
grade's overflow also lies. The corridor picture
(``runs/ste_top_l8_corridor.png``) shows the same pattern as the base grade's.
The runs below were made to the routed database (the first one again to global
route only, to read its overflow):

.. list-table::
   :header-rows: 1

   * - Placement density
     - Overflow after repair (edges / tracks)
     - Sign-off setup / hold (ns)
     - Sign-off electrical
   * - 0.45, the base grade's, band trunks kept whole
     - 91 / 98
     - +0.073 / +0.101
     - 1 capacitance miss, 317.6 fF
   * - 0.45, the base grade's, band trunks split (adopted)
     - 97 / 105
     - +0.330 / +0.035
     - pass
   * - 0.40
     - 25 / 26
     - -0.518 / -0.009
     - 36 slew misses, worst 1.578 ns
   * - 0.42
     - 144 / 167
     - +0.022 / +0.087
     - 5 slew misses, worst 1.26 ns

Spreading the column's logic at 0.40 cleared most of the overflow, but the
detailed route's first call still left 492 violations, most of them over the
north skew bank, so the repair after routing was skipped (``The route is far
from closing, so nothing is repaired on it``). The route then closed, but the
flow's setup fell to -0.925 ns, and sign-off found the scheduler's paths
(``u_scheduler.read_select`` into ``written``) 0.518 ns short. 0.42 gave more
overflow than either. Splitting the band trunks costs 6 of the 97 edges. The figure moves by a factor of six between
neighbouring densities, so it follows where the placer puts the column's logic
rather than how much room it has. The detailed route closes with no violation
at 0.45, and the overflow stands in ``signoff/pending``. Three attempts on where the
logic is placed, rather than how densely, followed for release 1.4
(:doc:`release_1_4`).
