First placement of both levels
==============================

This run took the partition and the top from their synthesized netlists
through the floorplan, power grid, scan swap, global placement, scan
stitching and detailed placement. Both levels were then timed at the slow
corner (1.08 V, 125 C) with the long-life set-up, scan flops and clock gates
in, on ideal clocks. It was made from a clean copy of commit 306fae1 (six lag
lanes) with ``make synth-track synth-top ste_track-place ste_top-place
check-floorplan early equiv-track``, four threads.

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
     - 995.04 x 1013.04
     - 18,939
     - 3,251
     - 59
     - 51.4%
     - clk_core +0.515 / 0
     - 0
     - 5 s
   * - ste_top
     - 3158.88 x 2106.30
     - 14,466
     - 2,758
     - 40
     - n/a
     - clk_core +0.492 / 0, clk_axi +2.994 / 0, clk_rfbus +4.570 / 0
     - 124
     - 12 s

Utilization is the partition's standard-cell area after placement (scan flops
in, no fill or decap) over its core less the SRAMs and their 10.08 um
keep-outs. Cells count every placed standard cell, repair buffers included.
Congested places are the global router's overflow reports with Metal2 to
Metal5 adjusted by 0.65, 0.5, 0.15 and 0.15.

The partition's worst paths run from the reference SRAM's read data into the
tile buffer's output registers, and the lane multipliers follow (depth 35):

.. code-block:: text

   clk_core   0.515 depth  2 from u_tile_buffer.u_reference_sram.u_macro/A_DOUT[47] to u_tile_buffer.reference_data[47]$_DFF_P_/D
   clk_core   0.567 depth 35 from u_lane_feed.u_reference.samples[0][1]$_DFF_P_/Q to g_lane[3].u_lane.product[22]$_DFF_P_/D

At the top the boundary banks' read data into the volume store's capture
registers are worst, then the strain estimator (depth 29) and the fit
divider (depth 31). Both levels meet the target of -0.42 ns after placement
with about 0.5 ns in hand. The floorplan and scan check passed every item at
both levels, with chains of at most 204 flops in the partition and 186 at the
top. The early sign-off passed its sdc, constrained and exceptions checks on
both placed DEFs, and the stitched partition netlist was proved equal to the
RTL (scan_en held at 0) in 9 s.

Top floorplan trials
--------------------

The column came out 1,088.16 um wide against the 1,004.80 um that its banks
and strip need. Three settings were tried on this netlist, judged by the
first global route of the placed top.

.. list-table::
   :header-rows: 1

   * - Setting
     - Congested places
     - clk_core WNS (ns)
   * - Banks centred, corridor 75.6 um, 40.32 um between banks
     - 1,475
     - +0.643
   * - Banks on the column's west side, corridor 151.2 um, 59.64 um between banks
     - 1,868
     - +0.487
   * - Banks centred, corridor 151.2 um, 59.64 um between banks
     - 124
     - +0.492

The narrow corridor held the fusion and volume-store logic as well as the
bus, and its horizontal tracks overflowed along its whole length. With the
banks against the west side, the west partitions' streams crowd the 30 um
channel beside them and the east strip goes unused. The flow keeps the last
row.

What was not run
----------------

Hold was not judged, since the clocks are still ideal, and the clock tree,
routing and the full sign-off were not run. The power grid was checked for
connectivity only, not for static drop.
