Own layout checks on the first routed databases
===============================================

The sign-off command leaves some of the specification's targets to the project:
the slew at every clock-tree pin in every corner and mode, the clock-trunk
rule, TopMetal2 wide-line spacing (the kit's recommended rule TM2.bR), the
partition utilization and channel widths, and flat timing across the hierarchy
with skew over the registers of both levels. This is the first run of the
scripts that measure them (``scripts/check_*``, make targets in
``scripts/checks.mk``), at commit ca2f45d, four threads a tool, with::

   make checks
   make checks-case
   make check-flat-placed

The partition's database is ``build/ste_track/final.def`` as routed at
01:34 UTC by the flow of commit 13e3fa4, and the top's is
``build/ste_top/final.def`` and ``final.gds`` as routed at 01:40 UTC, before
the top's layout scripts were committed. Parasitics come from OpenROAD's
extractor with the platform's rules, at nominal for the typical corner and
scaled by 1.11 and 0.89 for the slow and fast corners.

Clock-tree slew
---------------

Every pin of every clock net, from each clock's source through buffers,
inverters and clock gates to the register, SRAM and partition clock pins, is
read at each corner in both modes. The modes gave the same figures at every
corner, since shift changes only the case analysis on ``test_mode`` and
``scan_en``. The limit is 0.5 ns and every run passed.

.. list-table:: Worst clock slew (ns)
   :header-rows: 1

   * - Level
     - Clock
     - Pins
     - Slow
     - Typical
     - Fast
     - Worst pin at slow
   * - ste_track
     - clk_core
     - 4,630
     - 0.208
     - 0.140
     - 0.099
     - ``clkbuf_leaf_0_clk_core/A``
   * - ste_top
     - clk_core
     - 3,792
     - 0.428
     - 0.259
     - 0.179
     - ``clkbuf_leaf_10_clk_core_south_stack5400/A``
   * - ste_top
     - clk_axi
     - 164
     - 0.202
     - 0.129
     - 0.082
     - ``leaf_clk_axi5424/A``
   * - ste_top
     - clk_rfbus
     - 356
     - 0.238
     - 0.187
     - 0.148
     - ``clk_rfbus_east5422/A``

The top's ``clk_core`` comes nearest the limit, 72 ps under it at the slow
corner.

Clock trunks
------------

A trunk net is any clock net that drives a buffer, an inverter or a
partition's clock pin. The report faults every wire segment of such a net off
Metal4 and Metal5 or under 0.40 um, a routing rule under 0.42 um spacing, and
any sink on a trunk net. Vias, the router's patches at them and offsets
between two vias shorter than the layer's width belong to the via stack.

.. list-table:: Trunk report
   :header-rows: 1

   * - Database
     - Trunk nets
     - Segments off Metal4/Metal5
     - Segments under double width
     - Longest faulted segment (um)
     - Result
   * - ste_track, routed at 13e3fa4
     - 194
     - 303
     - 240
     - 2.31
     - FAIL
   * - ste_track, re-routed at 228c93f
     - 194
     - 0
     - 0
     - n/a
     - PASS
   * - ste_top
     - 282
     - 264
     - 361
     - 17.43
     - FAIL

No trunk net drives a sink at either level, and every trunk net carries the
double-width, double-spacing rule. All 543 partition faults were the router's
pin access: wires it draws at default width (``TAPER`` in the DEF) from a
trunk to a buffer pin, and short Metal2 and Metal3 jogs in the via stacks, for
example::

   clk_core  width  Metal4  0.200  (569.280 636.090) to (569.280 636.300), 0.210 um, tapered
   _00131_   layer  Metal3  0.200  (913.495 282.660) to (913.920 282.660), 0.425 um, tapered

The partition's route has since redrawn the trunk pins as via stacks (commits
b006d7e and 8d2bc2d). We re-routed the placed partition with the flow at
228c93f in a folder of our own (``build/checks/rebuild``), and the report on
that database is clean, with clock slew unchanged and utilization at 54.5%.
The top still has the same kind of fault. Its longest are tapered Metal5 wires
into buffer pins and to the ``clk_core`` and ``clk_axi`` ports (10.8 and
12.9 um).

TopMetal2 spacing
-----------------

The top's GDS holds 105 TopMetal2 shapes (datatypes 0 and 2, merged), all
4.00 um wide, so no line is wider than 5 um and the rule does not bind. The
check passed. It writes its violations as a marker file for the layout viewer.

Utilization and channels
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
   * - Partition utilization, placed again at 01:44 UTC
     - 51.6%
     - 52% within 3 points
   * - Partition utilization, routed (20,575 cells, 370,051 um2)
     - 53.9%
     - 52% within 3 points
   * - Channel between the partition rows, west and east
     - 59.64 um
     - at most 60 um
   * - Clear gap from each partition to the column's nearest cell
     - 10.08 um
     - at most 60 um

The core is 1,000,493 um2, less 314,074 um2 of SRAMs with their 10.08 um
keep-outs. The band of 3 points allows for the clock tree and repair buffers
that placement does not yet hold. The column's cells reach the partitions'
keep-outs on all four sides.

Flat timing and skew
--------------------

Both final netlists are read as Verilog and linked, the top's SPEF is read
whole and the partition's once for each of ``u_track0`` to ``u_track3``, and
the top's constraints are read with propagated clocks.

.. list-table:: Flat timing, extracted parasitics (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Setup failing
     - Hold WNS
     - Hold TNS
     - Hold failing
   * - func, slow
     - -0.670
     - -340.104
     - 1,875
     - +0.176
     - 0
     - 0
   * - func, fast
     - +2.262
     - 0
     - 0
     - -0.030
     - -0.040
     - 2
   * - shift, slow
     - +17.926
     - 0
     - 0
     - +0.176
     - 0
     - 0
   * - shift, fast
     - +24.734
     - 0
     - 0
     - -0.030
     - -0.040
     - 2

The check fails in three of the four runs. The worst paths are::

   setup clk_core    -0.670  u_estimator.u_store.select_delay[1][4]$_DFF_P_/Q to u_estimator.u_peak.scores[23]$_DFF_P_/D
   setup path delay  -0.598  scan_en to u_track2/u_normalizer.g_divide[1].u_stage.remainder_out[23]$_DFF_P_/SCE
   hold  clk_core    -0.030  u_estimator.u_store.g_line[2].held_data[4]$_DFF_P_/Q to u_estimator.u_store.g_line[2].u_skew.u_macro/A_DIN[4]

The first lies in the top's own logic. The second is the bound of one
``clk_core`` period on ``scan_en`` timed against ``clk_rfbus``, which 1,873
scan-enable pins in the partitions miss, and it is also the worst setup path
across a partition boundary. The third is hold into a skew-bank SRAM at the
fast corner. The worst hold path across a boundary has +0.450 ns at the slow
corner and +0.092 ns at the fast one (``scan_in[63]`` into ``u_track3``).

.. list-table:: Clock insertion delay and skew over all registers, func (ns)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow min / mean / max
     - Slow skew
     - Fast skew
   * - clk_core, top
     - 2,424
     - 3.194 / 3.396 / 3.654
     - 0.460
     - 0.241
   * - clk_core, partitions
     - 13,012
     - 2.868 / 3.313 / 3.482
     - 0.615
     - 0.237
   * - clk_core, all
     - 15,436
     - 2.868 / 3.326 / 3.654
     - 0.787
     - 0.313
   * - clk_axi
     - 80
     - 3.124 / 3.306 / 3.382
     - 0.259
     - 0.106
   * - clk_rfbus
     - 262
     - 1.008 / 1.108 / 1.166
     - 0.159
     - 0.114

On average the partitions' registers receive ``clk_core`` 83 ps before the
top's at the slow corner. The specification sets no skew limit, so these
figures are reported, and the flat slack judges them.

The first flat run read the constraints before telling the long-life set-up
that the tree exists. The port budgets then counted from the clock port rather
than from the registers' mean arrival, and every input path lost the clock's
insertion delay (about 3.3 ns at the slow corner) of hold. The check now sets that flag whenever the clocks are propagated.

.. list-table:: Flat hold before and after the fix in the check (ns)
   :header-rows: 1

   * - Run
     - func, slow
     - func, fast
     - Worst boundary path, func, slow
   * - Before
     - -2.516 (15,506 failing)
     - -1.134
     - -2.280 (``scan_in[46]`` into ``u_track2``)
   * - After
     - +0.176
     - -0.030
     - +0.450

Before routing, ``make check-flat-placed`` times the placed netlists with
placement estimates and ideal clocks. On the databases placed at 01:44 UTC it
gave +0.488 ns setup on ``clk_core``
and -0.681 ns hold at the slow corner (hold was not yet repaired), and fails by
design, since there is no tree to judge.

Second run on the rebuilt levels
--------------------------------

Both levels were routed again while we worked, the partition with its trunk
pins redrawn as via stacks. Because the flow rewrote ``build/`` during the
first attempt, we copied the partition's database, netlist, abstract and views
(01:50 UTC) and the top's database, netlist and GDS (01:48 UTC) into
``build/checks/snapshot`` and ran ``make checks
CHECK_BUILD=build/checks/snapshot`` with the scripts of commit c71fb52. Note that this top was routed against the
partition's views of 01:44 UTC, one partition build earlier.

.. list-table:: First and second run
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Worst clock slew, ste_track / ste_top, slow (ns)
     - 0.208 / 0.428
     - 0.208 / 0.428
   * - Trunk faults, ste_track
     - 543
     - 0
   * - Trunk faults, ste_top (longest, um)
     - 625 (17.43)
     - 11 (0.96)
   * - TopMetal2 violations
     - 0
     - 0
   * - Partition utilization
     - 53.9%
     - 54.5%
   * - Flat setup WNS, func, slow: clk_core / scan_en bound (ns)
     - -0.670 / -0.598
     - -0.036 / -0.607
   * - Flat setup failing endpoints, func, slow
     - 1,875
     - 1,953
   * - Flat hold WNS, func, fast (ns)
     - -0.030 (2 failing)
     - -0.000 (1 failing, under 1 ps)
   * - clk_core skew over all registers, slow / fast (ns)
     - 0.787 / 0.313
     - 0.807 / 0.323

The partition's trunk report is now clean. The top's 11 faults are again the
router's pin access, among them the four wires into the partitions'
``clk_core`` pins, drawn at default width on Metal5::

   clk_core_u_track05393  width  Metal5  0.200  (1004.840 1548.960) to (1005.740 1548.960), 0.900 um, tapered

The worst ``clk_core`` setup path at the slow corner now runs from a boundary
bank's data output (``u_estimator.u_store.g_boundary[0].u_boundary.u_macro/A_DOUT[30]``)
to ``u_estimator.u_store.g_read[4].captured[30]``, and the ``scan_en`` bound
into the partitions is unchanged at about -0.6 ns. The hold miss at the fast
corner runs from ``u_estimator.u_scheduler.word[1]`` to the scan input of
``u_estimator.u_store.g_read[1].captured[8]``. Every level passes clock slew,
TopMetal2 spacing, utilization and channels, and the trunk report and flat
timing still fail at the top.

Planted faults
--------------

Each check was seen to fail on its planted fault (``make checks-case``).

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault
     - Result
   * - check-clock-slew-case
     - ``clk_core`` root buffer of the partition made ``sg13g2_buf_1``
     - 6 pins over 0.5 ns, FAIL
   * - check-trunks-case
     - a clock gate on a trunk, a Metal3 trunk segment, a trunk at default width, a rule at single spacing
     - 7 faults, FAIL, and the clean trunk is not faulted
   * - check-tm2-case
     - a 4 um line 4.5 um beside a 6 um line over 60 um, with three near misses
     - exactly one violation of 4.500 um, FAIL
   * - check-partitions-case
     - half the partition's cells removed; the north row moved 20 um north
     - 26.9% utilization, FAIL; rows 79.64 um apart, FAIL
   * - check-flat-case
     - 2 pF on every partition output into the top
     - ``u_track1/u_llr_fifo.llr_valid`` at -6.827 ns leads the boundary paths, FAIL

Not covered
-----------

The sign-off's own SPEF files were not there to compare with, so the slow and
fast RC rest on our 11% scaling of the platform's nominal rules. In flat
timing 170 drivers carry no parasitics (SRAM data outputs in the partitions,
top input ports and tie cells), and the partition's ``scan_out[0]`` net is
renamed in its netlist and timed without wires. The clock ports themselves are
not in the slew check, since the constraints' driving cell sets their slew.
TopMetal2 fill (datatype 22) is not read, as none is drawn. The trunk report
takes the clock network that the timer finds in the functional mode. The
top's database was not re-routed after the partition's trunk fix, and the
partition's database under ``build/`` was not rebuilt by us. The make targets
run one tool at a time at four threads unless make is given ``-j``.
