Clock trunks: clean at both levels
==================================

The release layouts left two faults in the top's trunk report (313 trunk nets)
and none in the partition's (189). Both faults are made before the route, and
the flow had only mended such things after it, with the trunk redraw (every
trunk pin drawn again as a via stack, and cells moved where a stack still met
other metal). These runs look for the causes in the clock tree stage. Every
layout was built with ``make ste_track-gds ste_track-views`` and
``make ste_top-gds`` (four threads), judged by ``make check-trunks`` and by
``signoff run signoff/ste_track.toml --only slack,electrical`` and the same
for ``ste_top``. Trials of one idea on the top ran its clock tree, global route
and detailed route in a scratch folder, on the partition views of the time.
The last layouts are those of commit 2506130.

Trunk drops beside the macros
-----------------------------

The first fault (``clknet_2_0_0__00792_``, Metal4 at 0.2 um for 0.22 um) lay
0.4 um above the top edge of the boundary bank ``g_boundary[1]``. The trunk ran
west on Metal5 just above the bank and dropped to Metal4 there, where a
double-width wire cannot keep double spacing to the bank's Metal4 obstruction.
The router narrowed it, and the redraw could not widen it again. The flow now
blocks Via4 in a strip 0.68 um wide outside every macro edge, SRAMs and
partitions alike, once the clock tree is built. The specification derives the
width in its section on clocks in the layout. Clock cells were already more
than 10.08 um from every macro, because the rows are cut at the halo (we
checked the rows of the top's clock tree stage).

With the strip alone (commit f4c4a95) the fault was gone and the top's report
was down to the second fault. No Via4 of any net lies in a strip (586 did in
the release layout). The top's global route came out as before (131 gcell
edges over by 150 tracks after repair, 124 congested places), and the
partition's layout did not change.

A tree buffer sits across a bank from its parent because the builder clusters
sinks by distance and places each buffer at the centre of what it drives. In
the release tree 43 of the 757 trunk loads in the column lie on the far side of
a bank from their driver. Most of them are behind clock gates whose flops stand
on both sides of a bank (``_00792_``, ``_00811_``), and such a branch has to
cross the bank somewhere, so we left the clustering alone. The strip keeps
those crossings at full width.

Trunk pins
----------

The second fault (``clknet_2_0_0__00811_``, a Metal2 jog at
``clkbuf_3_5__f__00811_``) and a taper on the partition in a trial sat on
``sg13g2_buf_2`` cells inside the tree, whose input and output are both trunk
pins. Their access points lie two tracks apart. At the top's fault the
output's Metal4 ran over the input's access point, and at the partition's a
signal's via stood beside the output's stack. The tree is now built from
``sg13g2_buf_4`` and larger, and ``sg13g2_buf_2`` only drives sink clusters.
In a trial on the release partition's views this took the top's cells with a
jogged pin from 43 to 26, the cell moves from 80 to 41 and the congested places
from 124 to 75. The partition then had two ``sg13g2_buf_4`` cells left with a
jog after its three rounds of moves (3 faults). It now gets six rounds, as the
top already had, and the fourth to sixth placed them.

Two trunk faults of another kind then came up on the top: a net between two
abutting tree cells whose pins lay 0.96 um apart, which the router joined on
Metal2 and Metal3 without any trunk layer. Once it was a chain of balance
buffers at the east hub, once a tree buffer and its single leaf buffer. The
balance buffers now keep two empty sites on each side. For the other case the
trunk redraw now also takes in pins joined below the trunk layers, with a stack
at each and one Metal4 wire between them, and on the same global route the
top's report went from one fault to clean.

Placement padding for every cell with a trunk pin did not help, and it is not
kept. We derived two sites on each side: a stack's pad is 0.29 um long (a
0.19 um cut with 0.05 um enclosure), and at double spacing (0.42 um) to a
neighbour's pad its centre must lie 0.145 + 0.42 + 0.145 = 0.71 um from that
pad's centre, while both pins may sit at their cells' edges. Such padding also
takes in the leaf buffers, whose inputs are trunk pins and which stand among
the registers beside the skew banks:

* With two sites the top's first global route went from 132 gcell edges over
  by 160 tracks to 200 by 233 (164 congested places against 124), setup after
  the clock tree fell from +0.416 to +0.121 ns, and the detailed route left 48
  cells with a jogged pin and three faults. On the partition 20 such cells
  were left against 21, and one tapered pin.
* With one site the congestion was lower (111 places), but setup was
  -0.118 ns after the global route's repair and the detailed route ended with
  360 router violations.

The jogs that remain come from other nets' wires over a pin (a long Metal3
signal across a ``sg13g2_buf_4`` on the partition) or from the cell's own two
stacks, which padding does not reach.

The router can take the trunks first (``detailed_route_nets_first``, a layout
hook in tools/). With that and the strip, the partition's route came out
exactly as before (273 pins redrawn, 26 cell moves), so the router seems to
take its clock nets first already. We kept it. The global router has no order
of nets.

Load of the top's tree nets
---------------------------

With the new tree cells the top failed the electrical group: one band buffer
(``clk_core_north_stack_west``) drove 336 fF against the 300 fF limit, and
taking ``sg13g2_buf_16`` away from the sink clusters made it two nets (346 and
336 fF) and setup +0.204 ns. The release tree config on the new partition
views also read two nets over the limit on global routes, so the tree had been
close to it before. The builder prices trunks at default width, and its widest
nets grow by about 40% from the placement estimate to the global route. Each
side of a stack now has an inner and an outer band buffer, and any net of the
tree over 0.2 pF on placement estimates is split in two behind buffers of its
driver's cell (one net in the last layout). A limit on the distance between
tree cells (150 and 250 um) left ``clk_axi`` unbalanced after 32 buffers, and
``-sink_buffer_max_cap_derate 0.7`` changed nothing.

Results
-------

.. list-table:: Release layouts against commit 2506130
   :header-rows: 1

   * - Figure
     - ste_track before
     - ste_track after
     - ste_top before
     - ste_top after
   * - Trunk nets, faults
     - 189, 0
     - 193, 0
     - 313, 2
     - 347, 0
   * - Trunk pins redrawn as stacks
     - 273
     - 212
     - 1,054
     - 1,118
   * - Cells with a jogged trunk pin
     - 21
     - 15
     - 44
     - 35
   * - Cell moves (rounds)
     - 26 (3)
     - 26 (6)
     - 85 (6)
     - 45 (6)
   * - Pins left as routed
     - 0
     - 0
     - 1
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Global route, gcell edges over by tracks (first route / after repair)
     - 2 by 2 / none told
     - 2 by 2 / none told
     - 132 by 160 / 131 by 150
     - 164 by 193 / 143 by 187
   * - Congested places (tracks over)
     - 2
     - 2
     - 124 (150)
     - 139 (187)
   * - Sign-off setup (ns)
     - +0.532
     - +0.576
     - +0.300
     - +0.418
   * - Sign-off hold (ns)
     - +0.117
     - +0.101
     - +0.037
     - +0.024
   * - Sign-off electrical
     - pass
     - pass
     - pass
     - pass

The redraw still has work at both levels, because the router reaches almost
every trunk pin with a short jog to its tracks (212 and 1,118 pins in the last
layouts). It stays, and so do the cell moves.

What is still open
------------------

Hold is lower at both levels. On the partition the worst is a shift path at the
fast corner (``g_lane[1].u_lane.product[18]`` into
``u_tile_buffer.queue_data[0][45]``, +0.101 ns), just above the flow's hold
margin of 0.1 ns, where the release tree happened to leave 0.117 ns. We built
the partition once more with ``sg13g2_buf_2`` back in its tree: it came out as
the release partition (trunk report clean, setup +0.532 ns, hold +0.117 ns),
but the top on it ended its detailed route with 388 router violations and two
trunk faults, so that change was taken back. On the top
it is the same input path as before, ``axi_aresetn`` into
``u_registers.frame_kernels_m1[5]`` in ``shift`` at the fast corner (+0.024
against +0.037 ns), which the hold repair at the top's input ports is meant to
cover.

The top's global route has more overflow than before (143 gcell edges over by
187 tracks after repair, against 131 by 150). It gathers where the release
layout had its worst, west of the northern skew bank next to the corridor
((1100 to 1300, 1300 to 1400) um), and the detailed route closes with no
violation. That congestion was not mended at its cause. The trials with the
band split alone had 102 places, so the split of heavy nets, which moves the
repair's placement, may account for the rest. This was not tried apart.

Only the groups ``slack`` and ``electrical`` of the sign-off were run. The
trials of padding, tree cells and bands ran on the top only, in a scratch
folder, and the padding of balance buffers was not tried without the change of
tree cells.
