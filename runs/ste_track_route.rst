Partition clock tree and route
==============================

These runs took ``ste_track`` from its detailed placement through the clock
tree, global and detailed routing, fill and GDS, and wrote the abstract and
the three timing views that the top places it from. Each layout was built
with ``make ste_track-route ste_track-gds ste_track-views`` (four threads) and
judged by the whole sign-off, ``signoff run signoff/ste_track.toml``. The first
layout was made at commit 13e3fa4 and the last at 8d2bc2d.

.. image:: ste_track_routed.png
   :width: 400

Flow
----

The tree is built at the slow corner with clusters of at most eight sinks, a
slew aim of 0.25 ns and a skew bound of 0.15 ns. Eleven groups of sinks that
the builder left on nets which also drive buffers get a leaf buffer of their
own, so every trunk net (194 of them) drives only buffers. Trunk nets carry a
rule of twice the width and spacing on Metal4 and Metal5 and are kept to those
layers. Timing is then repaired with both corners loaded, setup at slow with
0.05 ns in hand and hold at slow and fast with 0.1 ns, after the constraints
are read again with the tree built. Global routing uses the kit's adjustments
at size (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and repairs antennas
before the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Run time
   * - Clock tree and repair
     - ``build/ste_track/7_clock_tree.odb``
     - 5.4 s
   * - Global route, repair, antennas
     - ``build/ste_track/8_global_route.odb``
     - 4.3 s
   * - Detailed route, repair, trunk pins
     - ``build/ste_track/9_detail_route.odb``
     - 12.9 s
   * - Fill, final DEF and netlist
     - ``build/ste_track/final.odb``
     - 1.3 s
   * - GDS merge
     - ``build/ste_track/final.gds``
     - 3.0 s
   * - Abstract and views, one corner a session
     - ``ste_track-views``
     - 2.5 s each
   * - Whole sign-off
     - ``signoff run signoff/ste_track.toml``
     - about 13 minutes

The first global route met its capacity everywhere. After repair one gcell
edge stood a track over the adjusted capacity with free tracks left, and the
detailed route converged in three iterations with no violation.

What the runs found
-------------------

The first layout failed ``electrical`` on seven inputs (``llr_ready``,
``rf_wr_valid``, ``rst_core_n``, ``scan_en`` and others) that reached logic
with no buffer between. The placement step now buffers every input that
switches, and ``test_mode``, which ``buffer_ports`` passes over while it is
under case analysis, gets its buffer by hand.

The builder's first aim of 0.4 ns left register clock pins at up to 337 ps at
the slow corner by its own report, which we judged too close to the
sign-off's 150 ps limit at the typical corner. At 0.25 ns the worst register
clock pin reads 112.65 ps at typical in the sign-off, and the project's clock
slew check reads at most 0.208 ns at slow over every pin of the tree.

The trunk report found 603 faults on the first layout: 363 short wires on
Metal2 and Metal3 where the router reached a pin from the trunk's track, and
240 stretches of trunk tapered to single width near pins. The detailed route
stage now draws each such pin again as a via stack at the router's access
point, joined to the trunk by a full-width Metal4 wire, and widens the
tapers. The router's repair around the stacks moved most neighbours in four
rounds, which left 15 pins whose track held another net's pin access. Those
cells move one row and the trunks are redrawn, and the report is then clean:

.. code-block:: text

   clock nets 689, trunk nets 194, leaf nets 495, antenna diodes on clock nets 1
   trunk wire on Metal4        13850.8 um
   trunk wire on Metal5        22614.2 um
   PASS trunks: 194 trunk nets, 0 faults

The first layout also failed ``structure`` (two drivers on ``scan_out[0]``)
and ``equiv`` (``A_DIN[63]`` of the reference SRAM). Scan stitching had taken
the port away from the tie that held it low in the RTL, but the tie's net kept
the port's name, and a reader of the DEF took it for the port's own net. The
finish step renames such nets.

Hold at the fast corner into the reference SRAM's write data was the closest
check, 0.026 ns at sign-off on the first layout, against 0.053 ns by the
flow's own extraction. A repair on extracted wires after the detailed route
added 580 hold buffers and brought it to 0.091 ns:

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.091441 ns (at least 0), u_tile_buffer.queue_data[0][37]$_DFFE_PP_/Q
        to u_tile_buffer.u_reference_sram.u_macro/A_DIN[37]
   setup/func/slow_1p08V_125C 0.50556 ns (at least 0), llr_ready to u_llr_fifo.llr_valid$_DFF_P_/D

After the second sign-off we found that the GDS merge read the bit cells that
both SRAM layouts hold twice, adding their shapes to the same cells, and that
the top's merge did the same to every standard cell inside the partition. The
merge now reads each cell once. The new GDS of the partition has the same
geometry on every metal and via layer (empty XOR), and ``drc``, ``lvs`` and
``macros`` passed on it again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (13e3fa4)
     - Last layout (8d2bc2d)
   * - Setup WNS at slow (ns)
     - +0.506
     - +0.506
   * - Hold WNS slow / typ / fast (ns)
     - +0.227 / +0.114 / +0.026
     - +0.382 / +0.217 / +0.091
   * - TNS, setup and hold (ns)
     - 0
     - 0
   * - Clock pin slew at typical (ps)
     - 112.09
     - 112.65
   * - Port skew at slow (ns, limit 0.5)
     - 0.398
     - 0.398
   * - Router violations, antenna violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - Trunk report faults
     - 603
     - 0
   * - Cell area (um2)
     - 370,050
     - 374,434
   * - Utilization with the SRAMs (sign-off)
     - n/a
     - 67.4%
   * - Power at typical, workload (mW)
     - 23.87
     - 24.01
   * - Sign-off
     - FAIL: structure, equiv, rtl
     - FAIL: structure, rtl

Slack is the sign-off's, on its own extraction, in mode ``func``. On the last
layout setup reads +1.504 ns at typical and +2.063 ns at fast, and shift mode
has 17 ns of setup slack with the same hold figures.

What failed or was not checked
------------------------------

``structure`` still fails on 16 unread inputs, bits [16n+15:16n+12] of
``rf_wr_data``, which the interface specification leaves unused. They need an
``[[allow]]`` row in the partition's sign-off configuration.

``rtl`` fails on ``llr_last`` and the next state of
``u_llr_fifo.entry_last[0]`` and ``[1]``. ``equiv`` passes, so the routed
netlist keeps the synthesized function there, and the difference lies between
synthesis and the RTL. The equivalence checker proves the routed netlist
(``final.v``) equal to the RTL from the reset, with ``scan_en`` held at 0, so
these registers hold their RTL function from reset on.

The static drop (0.037% on VDD) was computed with the grid fed over every
TopMetal1 supply pin. It will rise once the sign-off is given the points where
the top's TopMetal2 straps feed the partition.

The timing views are written on the flow's nominal extraction, not the
sign-off's slow and fast RC, and were not compared with the routed
partition's own timing.
