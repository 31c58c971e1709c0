Release 1.1 sign-off
====================

Release 1.1 was judged by ``make signoff`` on clean checkouts, with an empty
build folder and four threads. It holds the changes of three records: the
clock trunks are clean at both levels (:doc:`clock_trunks`), the top's ports
meet hold against the flat reference too (:doc:`flat_hold`), and the
hand-off views are written on the sign-off's extraction with the long-life
derates in their arcs (:doc:`views`). The RTL is still that of 10dc533.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 36aa0c5 took 45 minutes.
Both levels passed, every one of the project's own checks passed, and
``runs/signoff.csv`` holds the figures of this run.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        30 of 30 items passed, 198 s
   PASS  drc          3 of 3 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 787 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ste_track: 30 passed; not applicable: frozen, levels, faults, record

   PASS  electrical   19 of 19 items passed, 277 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  lvs          12 of 12 items passed, 436 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, faults, record

   PASS trunks: 193 trunk nets, 0 faults
   PASS trunks: 347 trunk nets, 0 faults
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner fast, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner fast, extracted parasitics)

.. list-table:: Sign-off figures, release 1.0 (8ed244e) and 1.1 (36aa0c5)
   :header-rows: 1

   * - Figure
     - ste_track 1.0
     - ste_track 1.1
     - ste_top 1.0
     - ste_top 1.1
   * - Setup WNS, every mode and corner (ns)
     - +0.532
     - +0.576
     - +0.300
     - +0.418
   * - Hold WNS, every mode and corner (ns)
     - +0.117
     - +0.101
     - +0.037
     - +0.044
   * - Placed cells
     - 21,409
     - 21,296
     - 19,071
     - 19,169
   * - Cell area (um2)
     - 376,461
     - 376,610
     - 333,180
     - 337,034
   * - Wire length (um)
     - 858,818
     - 855,046
     - 2,158,930
     - 2,190,870
   * - Power, sign-off's activity (mW)
     - 24.0
     - 24.0
     - 110.7
     - 110.9
   * - Static drop, sign-off (share of the rail)
     - 0.040%
     - 0.030%
     - 0.103%
     - 0.102%

Synthesis is unchanged (16,755 and 10,172 cells), and so are the die areas
(1,008,015 and 6,653,549 um2). The partition's hold is lower because its
tree no longer uses ``sg13g2_buf_2`` inside the tree, and its worst hold
path is a shift path just above the flow's 0.1 ns margin. The top gains 99
delay cells at its output ports and two at its reset ports.

.. list-table:: The project's own checks in the recorded run
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Trunk report, partition
     - 0 faults in 189 nets
     - 0 faults in 193 nets
   * - Trunk report, top
     - 2 faults in 313 nets
     - 0 faults in 347 nets
   * - Flat timing, worst setup / hold, func slow (ns)
     - +0.234 / +0.181
     - +0.238 / +0.262
   * - Flat timing, worst hold, func fast (ns)
     - +0.029
     - +0.040
   * - Flat timing, worst hold, shift slow / fast (ns)
     - +0.067 / -0.021 (2 endpoints)
     - +0.262 / +0.040
   * - Static drop across the hierarchy, worst rail
     - 1.93 mV (VSS)
     - 1.93 mV (VSS: 0.37 partition, 1.56 top)
   * - Partition utilization
     - 54.8%
     - 54.9%
   * - Clock slew, every tree pin, three corners, two modes
     - pass
     - pass
   * - Scan shift, 16 partition and 80 top chains
     - pass
     - pass
   * - Four-state run, RTL and netlist
     - pass
     - pass
   * - TopMetal2 spacing
     - pass
     - pass

Every planted bad case of these checks failed as it must (a cut chain, a
clock gate and a reset in the scan netlists, a control output left unknown,
trunk faults, a TopMetal2 pair at 4.5 um, a partition at 27.4% utilization,
a flat run with 272 failing endpoints, a drop of 5.57%).

The views' arcs were compared with flat timing on the same layouts (``make
views-arcs`` on the build of daf4134, which gives the same ``final.def`` at
both levels): 1,274 figures at the top and 354 in the partition at each of
slow and fast, none optimistic. The recorded run did not include that
comparison, and ``make signoff`` runs it since d964eb3.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit 54eba88 took 35 minutes. It built the same ``final.def`` of each level
as the recorded run, to the byte, and passed both levels under the release
bars, with every recorded figure within the record's tolerance. Every one of
the project's own checks passed in the same run, the views' arc comparison
included, and every planted bad case failed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_track: 31 passed; not applicable: frozen, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, faults

   SCAN PASS 16 chains, 1330 cycles of 40 ns
   SCAN PASS 80 chains, 1330 cycles of 40 ns
   XPROP PASS
   XPROP PASS
   PASS trunks: 193 trunk nets, 0 faults
   PASS trunks: 347 trunk nets, 0 faults
   PASS tm2_spacing: no place under 5.0 um beside the 0 wide parts
   PASS partitions: partition utilization 54.9%
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner fast, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner fast, extracted parasitics)
   PASS ir: every rail within 3.0% of 1.2 V
   PASS arcs: 1274 figures at slow: 0 optimistic, 0 on one side only, 76 with no path on either
   PASS arcs: 354 figures at slow: 0 optimistic, 0 on one side only, 32 with no path on either
   workload,lanes=8                           0.50 s  BENCH PASS
   workload,lanes=10                          0.56 s  BENCH PASS

A figure with no path on either side is an input bit that no register reads,
so it has nothing to compare: 16 ``rf_wr_data`` bits of the partition, and at
the top 16 ``rf_in_data`` bits, 20 ``axi_wdata`` bits and 2 ``axi_wstrb``
bits, each with a setup and a hold figure.

What was not run
----------------

The views are not compared at the typical corner, in ``shift``, or at
``test_mode`` and the clock ports. The flat check does not time the typical
corner. No run here judges the GDS as a macro inside a chip.
