Top clock trees, routing and GDS
================================

This run took the top from its placement through the clock trees, global and
detailed routing, fill and the merged GDS, on the routed partition's abstract
and its three one-corner Liberty views. It was made from commit c2e67b6 with
``make ste_top-place ste_top-gds ste_top-picture-routed ste_top-corridor``,
four threads, and the early sign-off groups ``slack,electrical`` were run on
each routed layout in between. Rebuilding from the placed database gives the
same ``final.def`` to the byte.

.. image:: ste_top_routed.png
   :width: 600

Clock trees
-----------

The clk_core trunk is placed by the clock stage itself, before the tree
builder runs. A root buffer sits under the north port, a centre buffer at the
die centre, and a hub on each column edge drives the clock buffers beside the
two partition pins of its side. The centre buffer also feeds one buffer for
each band of the column (north of the banks, the west and east halves of each
stack, south of the banks). The tree builder then builds everything below
these cells, through the clock gates, and every net that drives a buffer or a
partition pin gets the ``clock_trunk`` rule (Metal4 and Metal5, twice the
width and spacing). Sinks that the builder left on such a net move behind a
leaf buffer of their own, 11 nets in this run.

The partitions' registers see their pin's arrival plus the partition's own
tree, 1.17 ns at the slow corner midway between the Liberty view's early and
late values. The builder balanced the bands against the view's late value,
so each hub then got three small buffers until the partitions met the
column's mean arrival. clk_axi has a tree of its own from its port, and a
chain of 21 small buffers behind the port brings its mean to clk_core's,
since the two clocks' registers exchange data. clk_rfbus runs from its west
port along the channel between the partition rows to a hub at the column's
west edge, which drives one branch for each bus stage.

.. list-table:: Clock trees after repair (``reports/cts.txt``, placement estimates)
   :header-rows: 1

   * - Clock
     - Tree cells
     - Trunk nets
     - Mean insertion, slow / fast (ns)
     - Worst clock-pin slew, slow (ns)
   * - clk_core
     - 659
     - 258
     - 2.613 / 1.154
     - 0.337
   * - clk_axi
     - 37
     - 27
     - 2.773 / 1.174
     - 0.192
   * - clk_rfbus
     - 47
     - 13
     - 0.815 / 0.369
     - 0.094

The partition clock pins arrive at 1.40 ns at the slow corner. On the routed
and extracted database, the worst paths between clk_core and clk_axi have
setup slack +0.27 ns (clk_axi to clk_core, launch 3.37 ns late, capture
2.60 ns early, derates in) and hold slack +0.09 ns at the fast corner. The
clock-slew check passes in both modes at all three corners, with 0.455 ns at
worst (slow, a clk_core buffer input).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Routing
     - Run time
   * - Detailed placement, ideal clocks
     - +0.488 (clk_core)
     - not timed
     - 89 congested places in a trial global route
     - 9 s to here
   * - Clock trees and repair
     - +0.294
     - +0.235 / +0.100
     - 712 edge diodes placed
     - 21 s
   * - Global route and repair
     - +0.209
     - +0.244 / +0.100
     - 100 gcell edges over the adjusted capacity, none over the real one
     - 22 s
   * - Detailed route, repair on extracted wires
     - +0.168
     - +0.200 / +0.090
     - 0 router violations, 0 antenna violations
     - 138 s
   * - Fill, netlist and merged GDS
     -
     -
     -
     - 23 s

Corridor congestion
-------------------

Of the 100 gcell edges that the global router filled past its adjusted
capacity (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), 18 lie in the
bus corridor, each by one track, and every one of them still has free
tracks. The picture shows the corridor with a bank above and below it, as
the open router's congestion map of the same placed DEF after five rounds.

.. image:: ste_top_corridor.png
   :width: 700

Sign-off between layouts
------------------------

.. list-table:: ``signoff run signoff/ste_top.toml --only slack,electrical``
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Slew over 1.0 ns, slow
     - Capacitance over 0.3 pF
   * - First route, no repair after routing
     - -0.46
     - -0.027
     - 78 pins, worst 2.03 ns
     - 1 pin, 323 fF
   * - Repair on extracted wires (3666c50)
     - +0.273
     - +0.020
     - 30 pins, worst 1.187 ns
     - 1 pin, 346 fF
   * - Bands split, 20% margin in the clock stage's repair
     - +0.235
     - +0.036
     - 38 pins, worst 1.248 ns
     - none
   * - Strong test_mode driver (c2e67b6)
     - +0.155
     - +0.031
     - 15 pins, worst 1.412 ns
     - none

The first route missed setup on one path, where a 117 um net from the peak
search ran 750 um round a skew bank and read 0.14 pF. The shared detailed
route stage now repairs timing on extracted wires, which cured it. The
capacitance miss was one band buffer driving a whole stack, so each stack now
has a west and an east band. Most slew misses sat on test_mode's net, which
the repairs never see because the port is held by case analysis in both
modes: its port buffer drove both south partitions over about 2 mm. The
clock stage now lifts the case analysis for its own repair and puts a
sg13g2_buf_16 behind the port buffer.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 15 pins over; worst _08358_/B 1.412 ns (at most 1), _08685_/B1 1.412 ns (at most 1)

The 15 pins left are an inverted copy of test_mode (an inv_1 in the corridor
driving 900 um to the north band, 1.41 ns) and ten signal pins between 1.00
and 1.10 ns. A strong buffer behind every weak driver in test_mode's tree
fixed the first at placement, but its detailed route did not converge.

Trials that were not kept
-------------------------

Each was judged at placement or global route, or stopped when the detailed
route stopped converging.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Placement blockages in the channels between stacked banks
     - 1,877 congested places and clk_core +0.018 ns after placement
   * - TopMetal1 adjustment of 0.3
     - 436 gcell edges over the adjusted capacity
   * - 30% repair margin and a 500 um wire limit
     - detailed route left 562 violations
   * - Strong buffers in test_mode's inverted nets
     - detailed route left 521 violations after four trunk rounds
   * - Placement density 0.45
     - 14 congested places at placement, detailed route left 607 violations

What is open
------------

The trunk report finds 12 faults in 298 trunk nets, none longer than 0.9 um.
Four are the router's single-width taper into each partition's clock pin,
which the partition's LEF draws 0.2 um tall, so a double-width wire cannot
end on it. Five are 0.22 um tapers on one clock gate's output and three are
short Metal3 jogs at cells that the trunk redraw left. The
TopMetal2 spacing and partition channel checks pass. The whole sign-off of
the top, flat timing and the static drop with the east and west feed points
were not part of this run.
