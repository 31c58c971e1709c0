First placement of both levels
==============================

This run took the partition and the top from their synthesized netlists
through the floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement, and timed both at the slow corner (1.08 V,
125 C) with the long-life set-up, scan flops and clock gates in, on ideal
clocks. It was made from a clean copy of commit a3a08ba with
``make synth-track synth-top ste_track-place ste_top-place``, four threads.

The top could not read its netlist as synthesized: each partition instance
carries its ``LANES`` parameter (``ste_track #(.LANES(32'sh00000008))``),
which the layout tool's Verilog reader refuses (STA-0171). The top figures
below come from a copy of ``build/ste_top/synth.v`` with that override
deleted, which is otherwise the same netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells
     - Scan flops
     - Clock gates
     - Utilization
     - Setup WNS / TNS (ns)
     - Congested places
     - Run time
   * - ste_track
     - 995.04 x 1084.86
     - 21,751
     - 3,475
     - 62
     - 51.6%
     - clk_core +0.470 / 0
     - 0
     - 4 s
   * - ste_top
     - 3374.40 x 2249.94
     - 14,623
     - 2,758
     - 40
     - n/a
     - clk_core +0.492 / 0, clk_axi +2.355 / 0, clk_rfbus +4.248 / 0
     - 214
     - 11 s

Utilization is the partition's standard-cell area after placement (scan flops
in, no fill or decap) over its core less the SRAMs and their 10.08 um
keep-outs. Cells count every placed standard cell, repair buffers included.
Congested places are the global router's overflow reports with Metal2 to
Metal5 adjusted by 0.65, 0.5, 0.15 and 0.15.

The partition's worst paths run from the SRAMs' read data into the tile
buffer's output registers (depth 0 to 1), and the lane accumulators follow
with about 0.5 ns. At the top the boundary banks' read data into the volume
store's capture registers are worst. Both levels meet the target of -0.42 ns
after placement with about 0.5 ns in hand. The floorplan and scan check
passed every item at both levels, with chains of at most 218 flops in the
partition and 186 at the top.

Top floorplan trials
--------------------

The column came out 1,303.68 um wide against the 1,004.80 um that its banks
and strip need, because the partition is 1,084.86 um tall and the die keeps
1.5 to 1. Two settings were tried on this netlist, judged by the first
global route of the placed top.

.. list-table::
   :header-rows: 1

   * - Setting
     - Congested places
     - clk_core WNS (ns)
   * - Banks centred, corridor 75.6 um, 40.32 um between banks
     - 1,388
     - +0.615
   * - Banks on the column's west side, corridor 151.2 um, 59.64 um between banks
     - 965
     - +0.492
   * - Banks centred, corridor 151.2 um, 59.64 um between banks
     - 214
     - +0.492

The narrow corridor held the fusion and volume-store logic as well as the
bus, and its horizontal tracks overflowed along its whole length. With the
banks against the west side, the west partitions' streams crowd the 30 um
channel beside them (vertical overflow at x = 1,000 um) and the east strip
goes unused. The flow keeps the last row.

What is open
------------

The early sign-off loaded both placed DEFs once the flow read the platform's
LEFs. Its sdc check still fails on port budgets that the limits don't list,
and at the top its crossing check finds ``scan_in`` and ``scan_en`` delays on
one clock reaching flops of another, which the constraints set. Hold, the
clock tree and routing were not run.
