Release 1.6 sign-off: ECO 2
===========================

Release 1.6 is release 1.5's routed eight-lane top with ECO 2, a result-stall
flag in ``STATUS[2]`` and ``ID`` 0x53544503, made in metal alone on the spare
cells (specification, section ECO 2; interface specification, section Result
stall). The partition and every base layer stay as released. The figures come
from ``make signoff-l8`` on clean checkouts with an empty build folder and four
threads, unless the text names another run.

Recorded run
------------

``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of 277270d
with an empty build folder took 55.6 minutes, beside the base grade's ``make
signoff`` on the same commit (42.0 minutes). The eight-lane run rebuilt
release 1.5's partition and top byte for byte (their DEFs and GDS equal the
release 1.5 record run's), applied ECO 2 to the top, and signed off
``ste_track_l8`` and ``ste_top_l8_eco2``. Both passed with the die-area
goals, ``bench_kernel_cycles`` and the ECO's goals, every one of the
project's own checks passed, every planted case failed as planted, and the
full-frame rate passed (1,048,576 cycles a frame, 114.4 frames/s).
``runs/signoff.csv`` holds the figures of this run, and the views and spare
lists that it built equal the committed ones.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 265 s
   PASS  slack        36 of 36 items passed, 266 s
   PASS  frozen       12 of 12 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  bench        17 of 17 items passed, 346 s
   PASS  clocks       22 of 22 items passed, 358 s
   PASS  lvs          12 of 12 items passed, 626 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  mutants      14 of 14 items passed, 958 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=10438 die_area_um2=7.0908e+06 cell_area_um2=3.671e+05 power_mw=137.36 setup_slack_ns=0.21275 hold_slack_ns=0.068228
   SIGNOFF PASS ste_top_l8_eco2: 32 passed; not applicable: faults, record

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 91 s
   PASS  slack        30 of 30 items passed, 233 s
   PASS  drc          3 of 3 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 821 s
   figures: bench_kernel_cycles=64 synth_cells=18940 die_area_um2=1.0951e+06 cell_area_um2=4.1473e+05 power_mw=29.66 setup_slack_ns=0.6215 hold_slack_ns=0.072703
   SIGNOFF PASS ste_track_l8: 30 passed; not applicable: frozen, levels, faults, record

The base grade's ``make signoff`` on 277270d passed ``ste_track`` (31 checks)
and ``ste_top_eco1`` (33) with every own check, and its three routed DEFs and
the ECO'd top's and the partition's GDS are byte for byte release 1.3's.

Release runs
------------

The release commit is b104f56. Against 277270d it adds the documents, the
interface specification of ECO 2, this record with its pictures, the runs
table, the rows of ``runs/signoff.csv`` that the record run wrote, the
pending row's text and the picture targets in ``flow/eco2``. No RTL, bench,
constraint, layout script or setting changed.

* ``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of b104f56
  (50.6 minutes) passed ``ste_track_l8`` (30 checks) and ``ste_top_l8_eco2``
  (32) with every own check and the frame rate, left ``runs/signoff.csv`` as
  committed, and built DEFs and GDS byte for byte those of the run on
  277270d.
* ``make signoff-l8 SIGNOFF_FLAGS=--release`` on a clean checkout of b104f56
  (40.2 minutes, beside the other runs) passed ``ste_track_l8`` (31 checks,
  the record among them) and ``ste_top_l8_eco2`` (33), with every own check,
  every planted case and the frame rate (1,048,576 cycles a frame). Its DEFs
  and GDS are byte for byte the record run's, and release 1.5's top, which
  the ECO starts from, is byte for byte release 1.5's.
* The base grade's ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  checkout of b104f56 (28.6 minutes) passed ``ste_track`` (31) and
  ``ste_top_eco1`` (33) with every own check, and its three routed DEFs and
  the two GDS are byte for byte release 1.3's.
* The landing check (``.ci/run`` with an empty ``HOME``) passed on b104f56 in
  12.9 minutes, with ECO 2's lock, design and bench and its early sign-off.

.. code-block:: text

   SIGNOFF PASS ste_track_l8: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ste_top_l8_eco2: 33 passed; not applicable: faults

Connection table
----------------

The table (``eco/eco2/connections.txt``) has 47 pin rows and one rename. The
rows of group 13 build the flag beside the scheduler's start logic, those of
group 29 the ``STATUS[2]`` term and those of group 23 the ``ID[0]`` term by
the read data registers:

.. code-block:: text

   spare_13_a21oi_0/A1                       spare_13_hi                      _01123_
   spare_13_a21oi_0/A2                       spare_13_lo                      _01124_
   spare_13_a21oi_0/B1                       spare_13_hi                      net3270
   spare_13_a21oi_0/Y                        -                                eco2_job_ready
   spare_13_nand2_0/B                        spare_13_lo                      u_estimator.u_scheduler.outstanding[1]
   spare_13_o21ai_0/B1                       spare_13_lo                      _01472_
   spare_13_sdfrbp_1/D                       spare_13_lo                      eco2_result_stall_next
   spare_13_buf_0/X                          -                                eco2_status_result_stall
   spare_29_o21ai_0/Y                        -                                eco2_read_data2
   u_registers.axi_rdata[2]$_SDFF_PP0_/D     net7384                          eco2_read_data2
   u_registers.axi_rdata[0]$_SDFF_PP0_/D     net7295                          eco2_read_data0
   rename                                    spare_13_sdfrbp_1__scan_q        u_estimator.u_scheduler.result_stall

The nets that the new logic reads were found by simulating the routed
netlist's cells over every combination of the terms' registers and ports
with the rest random, at least 65,536 patterns (``flow/eco2/terms.py``). The
scheduler's start term has no net of its own: synthesis merged "a kind ready"
into ``_01123_`` and ``_01124_`` and "no job running, or its last cycle" into
``_01121_``, which the ``a21oi``, ``nand2``, ``inv`` and ``nor2`` of group 13
recombine with ``outstanding[1]``. The read multiplexer has no
``STATUS``-select or ``ID``-select net either, so groups 29 and 23 decode
address bits 4 to 2 from the existing copies and the mapped-address net.

Choice of spares
----------------

``make GRADE=l8 eco2-candidates`` reads release 1.5's routed top before the
table is written. The five groups nearest each part of the change:

.. code-block:: text

   scheduler: 5 cells around (1206.5, 1275.0) um
     group clock      distance  flop clock arrival against the mean (slow, ns); gate outputs without access
     13    clk_core     56.2 um  spare_13_sdfrbp_0 +0.031, spare_13_sdfrbp_1 +0.025; every output has access
     20    clk_core     89.1 um  spare_20_sdfrbp_0 +0.014, spare_20_sdfrbp_1 +0.014; spare_20_inv_0/Y
     21    clk_core    118.4 um  spare_21_sdfrbp_0 +0.021, spare_21_sdfrbp_1 +0.021; every output has access
     02    clk_core    158.1 um  spare_02_sdfrbp_0 +0.006, spare_02_sdfrbp_1 +0.006; every output has access
     34    clk_core    216.0 um  spare_34_sdfrbp_0 -0.029, spare_34_sdfrbp_1 -0.036; every output has access

   registers: 6 cells around (1273.2, 2089.1) um
     group clock      distance  flop clock arrival against the mean (slow, ns); gate outputs without access
     29    clk_axi      39.1 um  spare_29_sdfrbp_0 -0.194, spare_29_sdfrbp_1 -0.186; spare_29_a21oi_0/Y
     23    clk_axi      84.9 um  spare_23_sdfrbp_0 -0.207, spare_23_sdfrbp_1 -0.207; every output has access

   tapped nets: worst setup slack (slow) and hold slack (fast) through each, ns
     _01121_                                    setup    4.534  hold    0.255
     _01124_                                    setup    2.946  hold    0.268
     u_estimator.u_scheduler.outstanding[1]     setup    5.382  hold    0.079
     _01472_                                    setup     1.18  hold    0.343
     net4445                                    setup    5.318  hold    0.033

Group 13 is the nearest to the start logic with every output reachable, and
its flop ``sdfrbp_1`` is 25 ps after the ``clk_core`` mean. The flag's set
term comes from registers only, so no port path reaches the flop, and the
clocks check has nothing new to hold it to. Group 29's ``a21oi_0`` output
lies under the Metal2 of ``net6329``, a net on one of the 20 worst hold paths
that the route holds, so the ``ID`` term moved to group 23. The slacks are the
layout flow's reading, with its own margins on the read paths (the flow's
``read_margins.sdc``), which is why the read data nets show negative hold
there and not in the sign-off. The new logic on those D pins only adds delay
to them.

The ECO stage
-------------

``flow/eco2/apply.tcl`` reads release 1.5's final database, which the run
rebuilt byte for byte, applies the table, and checks that each pin was on the
old net that its row names and that every touched net has one driver. It then
holds the 347 clock trunk nets and the 298 nets of the 20 worst setup paths
(slow corner) and 20 worst hold paths (fast corner) as fixed metal, removes
the wires of the 35 touched nets, and routes them again on Metal2 and Metal3
with the global and detailed router. It checks that no cell was added,
removed, resized or moved and that the 80 chains keep their flops and order,
traced through the renamed net, and writes the final database, DEF and
netlist. The stage takes about five seconds.

.. code-block:: text

   connection rows 47, renames 1, touched nets 35
   held nets: clock trunks 347, nets of the 20 worst setup and hold paths 298
   router violations 0
   antenna violations 0

``make GRADE=l8 eco2-changes`` compares the final DEF with the start's:

.. code-block:: text

   cells added 0, removed 0, resized 0, moved 0
   nets with changed wiring 58: touched and rerouted 20, new 15, removed 0, untouched and moved by the router 23
   layers changed: Metal1 (113) Metal2 (828) Metal3 (332) Metal4 (11) Via1 (113) Via2 (318) Via3 (14)
   renamed: spare_13_sdfrbp_1__scan_q to u_estimator.u_scheduler.result_stall

Metal1 and Via1 change at every pin that a touched net reaches, and Metal2,
Metal3 and Via2 carry the new wires, among them the 950 um run of
``eco2_status_result_stall`` north from group 13 to group 29
(``runs/ste_top_l8_eco2_column.png``). Metal4 and Via3 change because
``outstanding[1]`` had a Metal4 wire that its new route on Metal2 and Metal3
replaces, and because the router moved five untouched nets with Metal4
wiring. Metal5, TopMetal1 and TopMetal2 with their vias are release 1.5's.
The sign-off counts 59 nets rerouted, within the goal of 70.

.. image:: ste_top_l8_eco2_column.png
   :width: 320

The frozen check
----------------

``ste_top_l8_eco2`` keeps ``ports``, ``clock_tree``, ``base_layers``,
``pins``, ``pin_order`` and ``outline`` against release 1.5's routed DEF, with
no ``except``. Its ``layers`` entry holds every layer it names unchanged, so a
list of the changed layers fails by construction. The first trial named
Metal2, Metal3, Via1 and Via2 and failed on each:

.. code-block:: text

   FAIL  frozen       6 of 10 items passed, 36 s
           fail layer/Metal2: 40 changes: _01121_ (Via1_YY new at 1262.4 1267.98), ...
           fail layer/Via1: 18 changes: _01121_ (Via1_YY new at 1262.4 1267.98), ...

The configuration therefore names the layers above the change, ``Via4``,
``Metal5``, ``TopVia1``, ``TopMetal1``, ``TopVia2`` and ``TopMetal2``, so that
the check proves them unchanged, and the layers changed are named here from
the change report. With ``base_layers`` the check also proves every cell, fill
included, in its released place:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 315 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=59

Spare report and the list of unused cells
-----------------------------------------

The spare report of the ECO'd top reads the renamed net and lists 16 cells as
used. Before (release 1.5) and after:

.. code-block:: text

   level ste_top_l8                          level ste_top_l8_eco2
   groups 65                                 groups 65
   cells 975                                 cells 975
   used 0                                    used 16
   area 16746.91 um2                         area 16746.91 um2

.. code-block:: text

   cell spare_13_sdfrbp_1    sg13g2_sdfrbp_1  flop at   1162.560   1258.740 R0   used
     in  CLK     clknet_leaf_9_clk_core_north_stack_west_inner5637 clock clk_core
     in  D       eco2_result_stall_next             driven by spare_13_inv_1/Y [used]
     out Q       u_estimator.u_scheduler.result_stall loads 3, 2 off the scan chain [used]
     out Q_N     -                                  open
     in  RESET_B spare_13_hi                        tie spare_13_tiehi_0
     in  SCD     net2793                            chain 74 position 6 of 200
     in  SCE     net4747                            scan enable scan_en

The list of the 959 unused cells is regenerated for the ECO'd level
(``signoff/ste_top_l8_eco2.spares.toml``) and compared by the sign-off's
rebuilt check. Its planted case (``make GRADE=l8 eco2-spare-case``) holds
release 1.5's list against the ECO'd level and fails on exactly the 16 cells
that the connection table uses, among them the two forms that release 1.5's
case did not plant, a gate output with a load (``spare_13_a21oi_0``) and a
flop whose D left its tie (``spare_13_sdfrbp_1``):

.. code-block:: text

   differs unused spare_cells: spare_13_a21oi_0 is listed in signoff/ste_top_l8.spares.toml but used in ste_top_l8_eco2
   differs unused spare_cells: spare_13_sdfrbp_1 is listed in signoff/ste_top_l8.spares.toml but used in ste_top_l8_eco2
   FAIL spare_exceptions: signoff/ste_top_l8.spares.toml and build/l8/ste_top_l8_eco2/reports/spares_final.txt differ in 16 names

Bench and review runs
---------------------

The bench's new run ``result_stall`` and the checks of ``STATUS[2]`` in the
other eleven runs pass on RTL, on the patched RTL's synthesis and on the
ECO'd routed netlist (``bench`` 17 of 17, ``gatesim`` 24 of 24). Every run of
the list takes about 6.7 seconds together at RTL, ``result_stall`` 1.5.

.. list-table::
   :header-rows: 1

   * - Finding
     - Test or run
     - Result
   * - D25
     - Assertion ``stall_flag_follows_stalls`` on the scheduler's terms in
       every RTL run; ``result_stall`` holds results for 17 cycles on both
       words of every result position of a frame (256 hold-ups), for 249
       and for 250 cycles on the last result of the first group; the
       workload run reads ``STATUS[2]`` = 0 at its end
     - 17 never sets the flag, 249 leaves it 0 at that result and 250 sets
       it, as the interface specification gives; the workload ends with
       the flag 0
   * - D26
     - Equivalence of the ECO'd top against the patched RTL's synthesis;
       scan shift simulation and spare report on the ECO'd netlist
     - ``equiv`` 6 of 6 with the flag paired through the renamed net; all
       80 top chains shift; the spare report reads the flag on chain 74
   * - D27
     - The ECO's detailed route; nets rerouted and moved; frozen check
     - 0 router violations; 20 touched nets rerouted, 15 new, 23 moved;
       ``frozen`` 12 of 12 with Metal5 and above held
   * - D28
     - Sign-off ``clocks`` and ``slack`` of the ECO'd top
     - ``clocks`` 22 of 22, ``slack`` 36 of 36, setup +0.213 ns, hold
       +0.068 ns; the spare flop is no port register
   * - D29
     - Equivalence of ``axi_rdata[2]`` and ``axi_rdata[0]``; bench reads
       of ``STATUS`` and ``ID`` on the ECO'd netlist
     - both next states proved; ``ID`` reads 0x53544503 and ``STATUS[2]``
       the flag in ``gatesim``
   * - D30
     - Bench read of ``ID``; integration notes
     - 0x53544503 in every run; the integration notes say which ``ID``
       carries the flag

``result_stall`` also holds the first result after a core reset from the
first cycle after the reset ends (the flag sets in the 20th cycle of the
hold-up), clears the flag by a core reset alone in mid-frame, sets it again
by a 1,000-cycle hold-up and keeps it through later traffic and through the
AXI reset alone, and sweeps a ``STATUS`` read over the setting edge one core
cycle at a time: the reads give 000000011111, the read accepted at the
setting edge returning 0 and the next 1.

Mutants are drawn from the four modules that ECO 2 changes. The first draw
left four survivors. Two got better tests: a 64-kernel frame in the
``frames`` run for ``kernels[6]`` stuck at 0, and an AXI master that moves
``araddr`` once its read is accepted for the read response reloaded every
cycle. Two survive, within the bars (29 of 30 and 19 of 20 caught): the reset
value of ``done[BOUNDARY]`` changed to 8, which the first group overwrites
before any use, and the register clock's enable stuck at 1, where every
register on that clock still changes only under its own write term.
Hand-made faults of the ECO's logic, with the assertions off, were run
through the whole list. A flag never set, one not sticky, the credit term
inverted, the ready term dropped, the busy term dropped, no reset of the
flag, bit 2 fed from ``BUSY``, the old ``ID`` and a flag set one cycle late
were each caught by at least one run. Dropping the ``group_active`` term of
the set rule is not caught, because the registered ready flags are already 0
whenever no group is active, so the term changes nothing that a port or a
register can show.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Top level
     - Release 1.5 (record run on 67dee8e)
     - Release 1.6 (record run on 277270d)
   * - Sign-off setup / hold, worst over modes and corners (ns)
     - +0.212755 / +0.068278
     - +0.212755 / +0.068228
   * - Flat timing of the top with its partitions, setup / hold (ns)
     - +0.174 / +0.057
     - +0.174 / +0.057
   * - Flat timing, ``clk_axi`` setup (func, slow) / hold (func, fast) (ns)
     - +4.335 / +0.063
     - +3.920 / +0.060
   * - Electrical
     - 19 of 19
     - 19 of 19
   * - Router violations
     - 0
     - 0
   * - Nets rerouted, moved
     - none
     - 20 touched and rerouted, 15 new, 23 untouched moved (sign-off 59)
   * - Layers changed
     - none
     - Metal1 to Metal4, Via1 to Via3
   * - Spare cells used, left
     - 0, 975
     - 16, 959
   * - Scan chains, longest (flops)
     - 80 at the ports, 201
     - 80 at the ports, 201, unchanged
   * - Power ``func``: clock network, registers, SRAMs, combinational (mW)
     - 5.2275, 5.9976, 4.4624, 3.0313
     - 5.2277, 5.9977, 4.4624, 3.0315
   * - Power ``func``, total (mW)
     - 18.7188 (block 137.36)
     - 18.7193 (block 137.36)
   * - Power ``shift``: clock network, registers, SRAMs, combinational (mW)
     - 2.1805, 6.8516, 7.1813, 3.9909
     - 2.1807, 6.8524, 7.1813, 3.9941
   * - Power ``shift``, total (mW)
     - 20.2043
     - 20.2084
   * - Static drop, worst rail of both levels added
     - 0.194% (VSS, 2.33 mV)
     - 0.194% (VSS, 1.88 mV at the top and 0.45 mV in the partition)

The top's worst setup and hold stay within 0.05 ps of release 1.5's. Flat
timing's ``clk_axi`` paths move, since the new gates sit on the read data
registers' D pins: setup now ends at ``axi_rdata[2]`` through the
``STATUS[2]`` term with 3.920 ns to spare, and hold at ``axi_rdata[0]``
comes 3 ps closer, because the ``ID`` term's path from ``axi_araddr[2]``
bypasses the delay cell on the old D net. Power is the project's report at
the typical corner (``make GRADE=l8 report-power``), the top's own cells,
with the SRAM figures resting on their Liberty. The partition is release
1.5's and its figures are unchanged.

What failed on the way
----------------------

* The first route stopped with no access point for ``spare_29_a21oi_0/Y``
  (DRT-0073). A held hold-path net's Metal2 ran over the pin, which the
  router's own pin access does not see, so the candidate report now also
  fails an output whose every Metal2 track is blocked by a held net, and the
  ``ID`` term moved to group 23.
* Equivalence failed twice on the flag's next state. The reset copies chosen
  (``net8879``, then ``net8899``) matched the synchronized core reset over the
  patterns but were the reset gated by a group's counters all being complete,
  an event that random patterns never reach. The term finder now reports the
  gate at the head of each net's buffer chain, and the table takes a copy
  whose head is the core reset's own gate (``_01472_``). ``net4409``, a true
  copy, passed equivalence but was routed on Metal5.
* Routing the touched nets on every signal layer changed Metal1 to Metal5 and
  Via1 to Via4. On Metal2 to Metal4 the router still moved six untouched nets
  on Metal5. On Metal2 and Metal3, with a reset copy that has no wire above
  Metal3, Metal5 and Via4 stay as released, for 23 moved nets instead of 13.
* The frozen check with the changed layers named, as above.
* The first full run (``make signoff-l8`` on c1f83f4, no record) found the
  sign-off of the ECO'd top without the patched copy and its synthesis
  (``SIGNOFF_INPUTS`` now builds them), and the four-state run failed on the
  new set-rule assertion at its first checked cycle, whose sampled past was
  from before the reset (the assertion now skips that cycle). The partition
  signed off in that run, and every other own check passed.
* The mutant check first failed on a ``[[mutants.keep]]`` entry for a module
  that the top level does not hold (``ste_sram_64x64``), which was removed.

Open
----

* ``l8_top_global_route_overflow`` (``signoff/pending``): the top's global
  route overflows after repair at 65 gcell edges by 71 tracks, as in release
  1.5. The ECO routes 35 nets with no violation and runs no new global route
  of the whole top.
* The top's worst setup, +0.213 ns, stays 117 ps under release 1.4's, and the
  partition's worst hold, +0.073 ns, 26 ps under (causes in the run record of
  release 1.5).
* Spare flops are held from the clock tree stage on, not before, and release
  1.4's blockage layout misses setup on the released flow (run record of
  release 1.5).
* The base grade's ``test_mode`` branch driver is not held, and its four rows
  of ``signoff/pending`` stay open.
* Dropping the ``group_active`` term of the set rule is not caught by the
  bench (above), and two mutants survive within the bars.
* The frozen check's ``layers`` names the layers held, not the layers
  changed, since the sign-off holds what it names. The changed layers are
  measured by ``make GRADE=l8 eco2-changes`` and named above.
