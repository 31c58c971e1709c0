Top clock trees, routing and GDS
================================

This run took the top from its placement through the clock trees, global and
detailed routing, fill and the merged GDS, on the routed partition's abstract
and its three one-corner Liberty views. The layout below was made from commit
034be4c with ``make ste_top-place ste_top-gds ste_top-picture-routed
ste_top-corridor``, four threads, in 3 min 49 s. The sign-off groups
``slack,electrical`` were run on each routed layout in between, and the whole
sign-off on the last one. Rebuilding from the same inputs gives the same
``final.def`` to the byte.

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
tree, 1.18 ns at the slow corner midway between the Liberty view's early and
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
layout the sign-off puts the mean arrival of clk_core at 3.050 ns (slow) and
1.309 ns (fast), and of clk_axi at 2.929 and 1.198 ns, so the two trees meet
within 0.12 ns at the registers that exchange data. Its clock skew is
0.384 ns, port skew 0.195 ns and clock-pin slew 94 ps at the typical corner.
The clock-slew check passes in both modes at all three corners, with
0.466 ns at worst (slow, a clk_core buffer input).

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
     - 8 s to here
   * - Clock trees and repair
     - +0.283
     - +0.234 / +0.100
     - 712 edge diodes placed
     - 18 s
   * - Global route and repair
     - +0.167
     - +0.230 / +0.100
     - 154 gcell edges over the adjusted capacity, none over the real one
     - 10 s
   * - Detailed route, repair on extracted wires
     - +0.079
     - +0.264 / +0.085
     - 0 router violations, 0 antenna violations
     - 191 s
   * - Fill, netlist and merged GDS
     -
     -
     -
     - 5 s

Corridor congestion
-------------------

Of the 153 gcell edges that the global router left past its adjusted
capacity (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), 12 lie in the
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
   * - Buffers in test_mode's inverted nets (6aa85d1)
     - +0.047
     - +0.013
     - 12 pins, worst 1.032 ns
     - none
   * - 15% margin in the repair on extracted wires (034be4c)
     - +0.047
     - +0.013
     - 1 pin, 1.006 ns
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

The inverted copy of test_mode (an inv_1 in the corridor driving 900 um to
the north band, 1.41 ns) got the same treatment: every weak driver in
test_mode's tree with a net over 600 um now has a buf_8 behind it. A buf_16
there kept the detailed route from closing. The last small misses came from
the repair on extracted wires, which reads the slow corner about 11% below
the sign-off's extraction. The shared detailed-route stage now takes a slew
and load margin from the level's settings, 15% at the top, and one pin is
left:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew3944/A 1.006 ns (at most 1)

It is the input of a repair buffer whose 330 um net runs round a skew bank
to the west strip, about 1 mm in all, and which the flow reads well under
its margin.

Whole sign-off
--------------

The whole run on 034be4c (18 min, recorded in ``runs/signoff.csv``) passes
28 checks, DRC, LVS, antenna, routing, clocks, slack, levels and static drop
among them. It fails electrical on the one slew pin above, and the kernel
period goal stays open at 88 cycles. The drop is 1.32 mV (0.11%) against the
2.0% share of the top, fed over the TopMetal2 pin shapes on the east and west
edges. Power in the workload is 110.6 mW, 99.4 mW of it in the partitions
and SRAMs.

.. code-block:: text

   SIGNOFF FAIL ste_top (not signed off): 28 passed; failed: electrical; open: goals; not applicable: frozen, rebuilt, faults, record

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
   * - sg13g2_buf_16 in test_mode's inverted nets
     - detailed route left 521 violations after four trunk rounds
   * - Placement density 0.45
     - 14 congested places at placement, detailed route left 607 violations
   * - scan_en tree rebuilt on Metal5 and TopMetal1
     - flat timing of the scan_en exception 0.32 ns worse
   * - 25% repair margin in the clock stage
     - detailed route left 497 violations after four trunk rounds

What is open
------------

The trunk report finds 11 faults in 298 trunk nets, none longer than 0.9 um.
Four are the router's single-width taper into each partition's clock pin,
which the partition's LEF draws 0.2 um tall, so a double-width wire cannot
end on it. Three are 0.22 um tapers on one clock gate's output and four are
short Metal2 or Metal3 jogs at cells that the trunk redraw left. The
TopMetal2 spacing, partition channel and clock-slew checks pass.

Flat timing of both levels meets clk_core at the slow corner (+0.019 ns with
this layout, 15,436 registers, 0.774 ns of skew over all of them) and hold at
both corners (+0.012 ns fast). It fails the group of the test controls'
exception (``set_max_delay -ignore_clock_latency`` of one clk_core period from
clk_rfbus), by 0.890 ns at 5,805 scan enable pins inside the partitions. The
partition's Liberty view keeps the credit of its own 1.2 ns clock tree in its
setup arcs, so the sign-off, which times the top by that view, passes these
paths. The bound and the view disagree, and that is left to the constraints.

Slew ECO tried and dropped
--------------------------

The last slew pin (``load_slew3944/A``, 1.006 ns) hangs on a 330 um net that a
``sg13g2_buf_1`` (``load_slew7561``) drives about 1 mm round a skew bank. We
tried an ECO stage on ``final.odb`` that sized the driver to
``sg13g2_buf_4`` in place, held every other cell, rerouted the touched nets
incrementally and put the fill back. The router left no violation, but its
detailed route reran over the whole top and dropped the repair on extracted
wires that the route stage makes:

.. list-table::
   :header-rows: 1

   * - Figure (``--only slack,electrical``)
     - Routed top
     - After the ECO
   * - Setup WNS, slow (ns)
     - +0.047
     - -0.123 (``scan_en`` to scan-enable pins)
   * - Slew pins over 1.0 ns, slow
     - 1
     - 21, worst 1.801 ns in shift
   * - Trunk faults (project's report)
     - 11
     - 36, 7 after the trunk pins were redrawn

The ECO was taken out again, and the routed top without it is the layout.
A metal-only ECO that reroutes only the two nets, with every other wire held
as the ECO notes of the sign-off's help describe, was not tried.
