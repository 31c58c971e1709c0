Partition recovery: hold buffers, clock branches and area
========================================================

Release 1.1 left about 1,400 hold buffers in ``ste_track`` and a utilization
of 54.9%, against the specification's 52%. This work cut the buffers at their
causes and counted the rest of the area that the layout adds. Every layout
below was built with ``make ste_track-route ste_track-views`` at eight threads
from the netlist of release 1.1 (the RTL is unchanged) and judged with
``signoff run signoff/ste_track.toml --only slack,electrical``. The reports
are the project's own: ``make ste_track-hold-buffers``, ``ste_track-area``,
``ste_track-clock-report`` and ``ste_track-hold-correlation``. Release 1.1's
figures come from the same reports run on its recorded layout.

Causes
------

The release 1.1 layout holds 1,320 cells named as hold buffers: 611 after the
tree, 756 after global routing and 1,320 after the repair on extracted wires.
By the worst hold path through each at the fast corner, 766 sit on scan links
(a flop's ``Q`` into the next flop's ``SCD``), 80 at the SRAM inputs, 148 on
paths from or to a port and 326 on other paths. Three causes were known from
the partition closure record, and the counts showed a fourth.

- The chains ran by location across gated branches of the tree. The chain
  order by clock gate (each gate's flops nearest first, then the nearest next
  gate) is back in the flow.
- The tree builder balances each clock gate's subtree on its own. On the
  release layout the 60 branches' mean arrivals lay 0.470 ns apart at the slow
  corner and 0.197 ns at the fast one.
- The repair kept 0.1 ns at every endpoint.
- The repair also keeps slack in hand past the margin at ends that already
  meet it. On one routed layout it added 542 buffers on extracted wires for 4
  ends under the margin, and 3 without that.

Fixes
-----

Branches are balanced after the tree at the fast corner (specification,
section Clocks in the layout). A first version put a buffer at every early
branch and ratcheted its aim upward, 375 buffers in six rounds. Buffering the
highest net whose branches are all early, against a fixed aim, took 68 at the
slow corner and 97 at the fast one. Balancing at the slow corner left the fast
corner unbalanced, because the gates' share of a branch's delay differs by
corner, and output ports then took 226 buffers on ``llr_data``.

The hold margins are set by endpoint class and the repair pads only ends under
their margin (specification, section Hold margins). The first margins, taken
from the most that the sign-off read below the flow at any end of a class,
gave 915 buffers with the repair's default padding and +0.151 ns at sign-off.
With padding only under the margin, 0.105 ns everywhere gave 217 buffers and
+0.079 ns. The adopted margins come from the ends that the repair
leaves near its margin, on those two layouts.

The SRAMs' constant inputs (BIST port, masks, unused data) had a tie cell for
each of their 451 pins. They now share one for each run of up to eight
adjacent pins, 102 in all, under ``dont_touch`` so that the repair keeps them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This flow
   * - Hold buffers after the tree / global route / final
     - 611 / 756 / 1,320
     - 233 / 325 / 384
   * - Final hold buffers on scan links / SRAM inputs / ports / other
     - 766 / 80 / 148 / 326
     - 61 / 46 / 85 / 192
   * - Clock branch balance buffers
     - 0
     - 97
   * - Register clock skew slow / fast (ns)
     - 0.555 / 0.235
     - 0.360 / 0.137
   * - Spread of branch means slow / fast (ns)
     - 0.470 / 0.197
     - 0.309 / 0.116
   * - Mean insertion delay slow / fast (ns)
     - 1.544 / 0.647
     - 1.725 / 0.722
   * - SRAM clock pins against the registers' mean, slow (ns)
     - -0.34
     - -0.49
   * - Tie cells
     - 857
     - 508
   * - Cell area (um2)
     - 376,610
     - 365,785
   * - Utilization (partition check)
     - 54.9%
     - 53.3%
   * - Sign-off setup / hold (ns)
     - +0.576 / +0.101
     - +0.658 / +0.122

The area report counts what the layout adds to the synthesized netlist
(288,232 um2): scan flops +47,218 um2, setup, slew and fanout repair +15,782,
clock tree +7,140, ties +3,687, hold buffers +3,560, port buffers +1,958,
balance buffers +1,408, sizing +887, and 690 netlist buffers removed by the
repair, -5,592. The repair buffers mostly serve the fanout limit of 8 (the
scan enable alone reaches 3,251 pins).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Flow
     - Hold buffers
     - Utilization
     - Sign-off setup / hold (ns)
   * - Chains by gate, margins 0.05 / 0.10 ns (SRAMs)
     - 442
     - 53.5%
     - not run
   * - Balance at slow, a buffer per early branch
     - 396
     - 54.0%
     - not run
   * - Balance at slow, highest early net
     - 319
     - 53.5%
     - not run
   * - Shared SRAM ties
     - 245
     - 52.8%
     - +0.466 / +0.078
   * - Margins 0.115 to 0.130 ns, default padding
     - 915
     - 53.8%
     - +0.606 / +0.151
   * - Margins 0.075 / 0.100 ns, default padding
     - 894
     - 53.7%
     - +0.522 / +0.136
   * - Balance at fast, threshold 0.05 ns
     - 967
     - 53.7%
     - not run
   * - Padding under the margin only, 0.105 ns everywhere
     - 217
     - 53.0%
     - +0.580 / +0.079
   * - Class margins 0.110 / 0.135 / 0.130 ns
     - 340
     - 53.2%
     - +0.461 / +0.141
   * - Same, balance threshold 0.035 ns (adopted)
     - 384
     - 53.3%
     - +0.658 / +0.122

A power recovery pass on the clock tree stage (setup margins of 0.45 and
0.30 ns) resized one cell and left the area unchanged.

What is still open
------------------

Utilization stays 0.3 points over the 53% aim. The only layout that reached
53.0% had its sign-off hold at +0.079 ns, and the layout with fewer balance
buffers lost setup to +0.461 ns on the ``rf_wr_valid`` input paths into the
early ``u_tile_buffer`` branch. The SRAM clock pins are left out of the
balancing and now lie 0.49 ns before the registers' mean at the slow corner.
