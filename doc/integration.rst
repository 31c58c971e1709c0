Integration notes
=================

Meshwork-STE is delivered as one hard macro, ``ste_top``, with its four
``ste_track`` partitions inside. These notes list what the chip must provide
around it. Ports, registers and reset behaviour are defined in the interface
specification, and the design itself in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source and relation
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - Three times the 40 MHz RF sample clock
   * - ``clk_axi``
     - 16.667 ns (60 MHz)
     - ``clk_core`` divided by two outside the block, rising edges aligned
   * - ``clk_rfbus``
     - 12.5 ns (80 MHz)
     - The beamformer's bus clock, asynchronous to both

Paths between ``clk_core`` and ``clk_axi`` are timed as synchronous. At the
block's ports the ``clk_axi`` rising edge must lie within 100 ps of the
coincident ``clk_core`` edge, early or late, at every corner. The block's
constraints add this skew to the inter-clock uncertainty, so the chip must hold
its divider and both clock routes to it. The block gets ``clk_axi`` itself, as
the divided clock at the boundary, never an enable on ``clk_core``.

In ``shift`` mode every clock port runs at 40 ns (25 MHz), and ``clk_axi`` comes
from the tester directly instead of the divider.

Resets
------

``rst_core_n``, ``axi_aresetn`` and ``rst_rfbus_n`` are active low and
synchronous. Each is sampled by two flops of its own clock, and no register in
the block has an asynchronous clear, so the clocks must run while a reset is
asserted. A reset takes effect two cycles after the port is sampled low and
ends two cycles after it is sampled high, and inside the partitions two cycles
later again. The resets can be asserted alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
   * - ``axi_aresetn``
     - 4 ``clk_axi`` cycles
   * - ``rst_rfbus_n``
     - 4 ``clk_rfbus`` cycles

What each reset clears is given in the interface specification, section Clocks
and resets.

Port budgets
------------

The chip's logic may use the external delays below. The block keeps the rest
of the period, less the 3% setup uncertainty. Budgets count from the mean clock
arrival at the block's registers. Every input is timed as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF, so a port driven
through a long wire or a weaker cell needs a buffer near the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - External delay, in / out
     - Left inside, in / out
   * - RF input
     - ``rf_in_*``
     - north
     - ``clk_core``
     - 4.5 / 4.5 ns
     - 3.58 / 3.58 ns
   * - Configuration
     - ``axi_*``
     - north
     - ``clk_axi``
     - 7.5 / 7.5 ns
     - 8.67 / 8.67 ns
   * - Results
     - ``res_*``
     - south
     - ``clk_core``
     - 3.3 / 3.3 ns
     - 4.78 / 4.78 ns
   * - Pass-through
     - ``rfbus_in``, ``rfbus_out``
     - west in, east out
     - ``clk_rfbus``
     - 6.25 ns in, 5.6 ns out
     - 5.875 ns in, 6.525 ns out
   * - Test
     - ``scan_*``, ``test_mode``
     - south
     - each chain's clock
     - 25% of the period each way
     - 28.8 ns in shift

``clk_core``, ``clk_axi``, ``rst_core_n`` and ``axi_aresetn`` enter on the north
edge, ``clk_rfbus`` and ``rst_rfbus_n`` on the west edge. North and south pins
are on Metal2 and Metal4, west and east pins on Metal3 and Metal5, and
``clk_rfbus`` on Metal5.

Pass-through bus
----------------

``rfbus_out`` is ``rfbus_in`` delayed by exactly two ``clk_rfbus`` cycles,
through two register stages and no other logic. Both neighbours' budgets assume
those two stages, so the chip must add none and remove none. The stages reset
to zero with ``rst_rfbus_n``.

Power
-----

TopMetal2 is reserved for the chip's power over the whole block, and no chip
signal may cross the block on it. The block's supply is a set of TopMetal2
straps across the die, which the chip's ring must feed at both ends, on the
east and west die edges. The block's static drop limit of 3% (36 mV at 1.2 V)
per rail is measured from those strap ends, 2.0% at the top level and 1.0%
inside a partition, so the chip's own drop up to the ring is budgeted
separately. Chip TopMetal2 lines beside the block's straps keep 5 um from them
where either is wider than 5 um and they run side by side for more than 50 um.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - 1 in ``shift``, bypasses every reset synchronizer so that each reset
       tree follows its port
   * - ``scan_en``
     - 1 while shifting
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - One chain a bit: bits [16i+15:16i] are partition ``u_track<i>``, bits
       [79:64] the top level

Both ``test_mode`` and ``scan_en`` must be 0 in functional operation. Every
chain holds at most 250 flops, all on one clock, and shifts at 25 MHz. The
chain lengths and clocks will be given in the scan report of the hand-off.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Full layout of ``ste_top`` with the partitions and SRAMs merged
   * - LEF
     - Abstract with pins, obstructions and the TopMetal2 supply straps
   * - Liberty
     - Timing view at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners, long-life derates included
   * - Netlist
     - Verilog netlist of both levels, with scan
   * - SPEF
     - Extracted parasitics of both levels, one file per corner
   * - SDC
     - Constraints for ``func`` and ``shift``

All views come from one routed database, and the README states whether that
database has passed sign-off.
