Release 1.4 sign-off
====================

Release 1.4 is the eight-lane grade. It was judged by ``make signoff-l8`` on
clean checkouts with an empty build folder and four threads, which makes the
grade's copy of the source, lays out ``ste_track_l8`` and ``ste_top_l8`` to
GDS, writes the views, runs the sign-off command on both levels and then the
project's own checks and the full-frame rate. The locked limits of both
levels now hold the outline as a die-area goal, so the partition's ``goals``
check runs as well. The layouts are those of the grade's first sign-off
(:doc:`l8_signoff`): none of the attempts below was adopted, and the release
commit rebuilds them byte for byte.

Recorded run
------------

``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of f33044c
took 46 minutes, beside the base grade's run below on the same machine. Both
levels passed, with the die-area goals and ``bench_kernel_cycles`` among
them, every one of the project's own checks passed, every planted case failed
as planted, and the full-frame rate passed. The figures equal those of the
grade's first recorded run to the last digit, so ``runs/signoff.csv`` did not
change. Both routed DEFs and GDS files are byte for byte those of that run
(370b124), and the views that ``make GRADE=l8 views`` wrote (GDS, LEF, Liberty at three
corners, netlist, SPEF at three corners, SDC of both modes, pins and scan
reports) give LEF and Liberty files equal to the ones in ``views/l8``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  lvs          10 of 10 items passed, 261 s
   PASS  slack        30 of 30 items passed, 420 s
   PASS  drc          3 of 3 items passed, 788 s
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=18940 die_area_um2=1.0951e+06 cell_area_um2=4.0397e+05 power_mw=28.956 setup_slack_ns=0.62255 hold_slack_ns=0.098871
   SIGNOFF PASS ste_track_l8: 30 passed; not applicable: frozen, levels, faults, record

   PASS  equiv        6 of 6 items passed, 102 s
   PASS  slack        36 of 36 items passed, 219 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  lvs          12 of 12 items passed, 644 s
   PASS  drc          3 of 3 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 1109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=10443 die_area_um2=7.0908e+06 cell_area_um2=3.3977e+05 power_mw=132.93 setup_slack_ns=0.32967 hold_slack_ns=0.034739
   SIGNOFF PASS ste_top_l8: 31 passed; not applicable: frozen, faults, record

   SCAN PASS 16 chains, 1330 cycles of 40 ns
   SCAN PASS 80 chains, 1330 cycles of 40 ns
   XPROP PASS
   PASS trunks: 290 trunk nets, 0 faults
   PASS trunks: 262 trunk nets, 0 faults
   PASS tm2_spacing: no place under 5.0 um beside the 0 wide parts
   PASS partitions: partition utilization 52.2%
   PASS clock_slew: 4398 clock pins, 0 over 0.500 ns (mode shift, corner fast)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner fast, extracted parasitics)
   PASS ir: every rail within 3.0% of 1.2 V
   PASS arcs: 1274 figures at slow: 0 optimistic, 0 on one side only, 70 with no path on either
   FRAME_RATE worst 1048576 mean 1048576 cycles a frame, 64.00 cycles a kernel, 114.4 frames/s at 120 MHz
   FRAME_RATE PASS

The goals read 1,095,141 um2 for the partition (at most 1,095,141) and
7,090,784 um2 for the top (at most 7,090,784), and the kernel period 64 (at
most 64). Mutants were caught at 90% in the partition (27 of 30, 18 of 20 in
control) and 100% at the top. Flat timing of the top with its four partitions
has a worst setup of +0.285 ns (``func``, slow) and a worst hold of +0.035 ns
(``func`` and ``shift``, fast), on the same ``scan_in[69]`` path as the top's
own sign-off. The static drop of both levels added is at most 0.193% (VSS,
0.50 mV in the partition and 1.82 mV at the top). The views' arcs are nowhere
optimistic, with a worst margin of +3.0 ps (hold of ``rst_core_n``, slow).

Power at the typical corner, from the run's power report: ``func`` at the
workload's activity in the sign-off's table, ``shift`` at 25 MHz with random
scan data. SRAM figures rest on their Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``ste_track_l8`` func
     - ``ste_track_l8`` shift
     - ``ste_top_l8`` own func
     - ``ste_top_l8`` own shift
   * - Clock network
     - 4.41
     - 1.67
     - 4.36
     - 2.03
   * - Registers
     - 14.05
     - 10.04
     - 5.32
     - 6.58
   * - SRAMs
     - 3.28
     - 1.94
     - 4.46
     - 7.18
   * - Combinational
     - 7.21
     - 9.74
     - 2.96
     - 3.78
   * - Total
     - 28.96
     - 23.38
     - 17.11
     - 19.57

With the four partitions at their own totals, the block draws about 132.9 mW
in ``func`` and 113.1 mW in ``shift``.

Top global route overflow
-------------------------

After repair the top's global route overflows at 97 gcell edges by 105
tracks, against 49 by 50 in the base grade. Before any attempt we read the
overflow report and the cells beneath it on the adopted layout
(``runs/ste_top_l8_column.png``, ``make GRADE=l8 runs/ste_top_l8_column.png``).
Most of the edges are vertical, in the column's west strip and in the 30 um
gap beside ``u_track0`` between y = 1,172 and 1,420 um. That is the height of
the north skew banks, whose channels open to the strip there. The rest are
horizontal at the channels' west mouths (x = 1,245 to 1,260 um).

.. image:: ste_top_l8_column.png
   :width: 480

The cells there are mostly the scheduler's. Of its 256 registers, 134 sit in
the area x = 1,040 to 1,290 um, y = 1,180 to 1,440 um, with their gates, and
the cell density reaches 60% in 40 um squares against the placement's target
of 45%. The banks' own pin registers (read capture, held data, write data)
are all in the channels already, so there is nothing to move there. Of the
383 nets whose global routes cross y = 1,300 um between the partition's edge
and the banks, 228 have every pin within y = 1,172 to 1,420 um, and only 26
run through from the south to the north. The overflow is therefore the
scheduler's local wiring where it is packed, with ``u_track0``'s channel-side
pins (64 ``rf_wr_data`` bits shared with ``u_track2``, 21 ``llr_data`` bits and
16 ``scan_in`` bits) beside it in the gap.

Three attempts were made, each on one idea, judged at global route after
repair (about 30 s for the top from its floorplan) and taken further only
where that looked better. Each is a setting in ``flow/top/settings_l8.tcl``
on commit d285dc7, which the scripts read where a grade sets it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Overflow after repair (edges / tracks)
     - Routed and signed off (``--only slack,electrical``)
   * - Adopted layout
     - none
     - 97 / 105
     - 0 router violations; setup +0.330, hold +0.035 ns; electrical pass
   * - 1. Partial placement blockage at 25% over the hot spot
     - ``place_partial_blockages {{1086.24 1172.64 1290.00 1420.64} 25}``
     - 32 / 33
     - 0 router violations; setup +0.042, hold +0.082 ns; electrical fails,
       4 slew misses up to 1.115 ns
   * - 2. Scheduler fenced in the column's east strip, north of the corridor
     - ``unit_fences {scheduler {u_estimator.u_scheduler.*} 2033.04 1172.64 2174.88 1600.00}``
     - 730 / 1,162
     - not routed
   * - 3. North ports over the middle third of the column
     - ``north_pin_span {0.35 0.65}``
     - 94 / 97
     - 0 router violations; setup +0.079, hold +0.057 ns; electrical fails,
       4 slew misses up to 1.391 ns

The blockage is the only attempt that clears the hot spot. The global placer
honours its 25% cap, and the scheduler spreads north and into the channels:
51 of its registers stay in the area above, against 134.
It costs timing, though. The flow's setup after repair fell from -0.047 to
-0.254 ns, and sign-off's worst setup is the read of boundary bank 3 at
+0.042 ns, with that SRAM clocked 0.72 ns after its capture register by the
tree that this placement got. The slew misses are all on one net of
``test_mode``, which runs 750 um up the west strip to the reset bypass's
gates. The clock tree stage gives each long branch of ``test_mode`` a strong
driver (``sg13g2_buf_8``), but case analysis holds the net constant in both
modes, so a later repair saw no slew on it and sized that driver down to
``sg13g2_buf_1``, which sign-off reads at 1.115 ns. The figure also
depends on the rest of the layout. With the band split changed as described
under the top's hold below, the same blockage gave 93 edges, 23 of them just
north of the blockage (x = 1,000 to 1,200 um, y = 1,400 to 1,600 um), where
the pushed cells piled up.

The fence takes the scheduler out of the west strip entirely, into a strip
that holds no logic at all. Its nets then cross the column: the east strip
overflowed vertically at y = 1,500 to 1,700 um, where the scheduler's wires
run north to the frame registers by the north ports, and the flow's setup was
-0.465 ns. The scheduler belongs beside the west strip's frame registers and
the west partitions' streams.

With the north ports over the column's middle, the dispatcher's and
registers' ports no longer crowd the strip's north end. The flow's setup after
repair rose to +0.080 ns, the best of all, and no band trunk was heavy enough
to split. The overflow hardly moved (94 edges), because the logic stayed in the
strip: the ports pull only the first register stage, and the rest follows the
partitions' pins and the banks. The same slew misses appeared on
``test_mode``'s net. A fourth run that added a 35% blockage over the whole
west strip north of the corridor to this attempt pushed the logic into the
channels and the gap instead of the empty area above the banks, and
overflowed at 277 edges (flow setup -0.390 ns).

None of the attempts passes sign-off, so the adopted layout stays and the
overflow stays in ``signoff/pending``. The best figure is 32 edges, from the
blockage. What limits it is the west strip's share of the column's logic: the
scheduler, the frame registers and the partitions' pins all pull to the strip
between ``u_track0``'s edge and the banks' west ends, the strip has no room to
spare at the 1,088.64 um column that the outline fixes, and moving the pile
moves the overflow with it. The detailed route closes with no violation on
the adopted layout and on every layout routed here.

The top's hold
--------------

The top's worst hold is ``scan_in[69]`` into the read register
``u_estimator.u_store.g_read[6].captured[19]`` in ``func`` at the fast corner,
+0.035 ns. The port's budget counts from the registers' mean clock arrival,
which sign-off takes at a reference register, and the capture register is
clocked well after it. We read the path on the adopted layout and on the same
layout with the band trunks kept whole (a rebuild of the grade's first routed
top):

.. list-table::
   :header-rows: 1

   * - Fast corner, ``func`` (ns)
     - Band trunks whole
     - Band trunks split below the buffer (adopted)
     - Split beside the buffer
   * - Reference arrival (the mean)
     - 1.199
     - 1.234
     - 1.208
   * - Capture register's arrival
     - 1.493
     - 1.703
     - 1.494
   * - Capture after the reference
     - 0.295
     - 0.470
     - 0.286
   * - ``scan_in[69]`` hold slack
     - +0.159
     - +0.035
     - +0.270
   * - Top's worst hold / worst setup
     - +0.101 / +0.073
     - +0.035 / +0.330
     - +0.076 / +0.243

The cause is the split band's arrival. A split puts a new buffer below the
band buffer for each half of its loads, so the registers of a split band are
one buffer later than those of the other bands. The read register is in the
south stack's west inner band, one of the two bands split, and its clock came
0.21 ns later against a mean that moved by 0.035 ns. The flow's hold repair
made up most of it with two delay cells on the scan input, and sign-off reads
+0.035 ns.

The fix at the split is a copy of the band buffer on the same input, which
keeps one half of the loads while the copy takes the other
(``split_band_trunks beside``). The registers then keep their depth, and the
read register's clock came back to 0.286 ns after the reference. Hold rose to
+0.076 ns, but the top's worst setup fell from +0.330 to +0.243 ns. The
boundary banks' reads into the same read registers (boundary bank 0 into
``g_read[4].captured``) had gained their margin from that later capture clock,
so one trades against the other. The copy was therefore not adopted, and the
+0.035 ns stands. It has the 50 ps hold uncertainty and the 3% capture derate
of the long-life set-up inside it. The split stays, since with the band trunks
whole the north stack's west inner band drove 317.6 fF routed, over the 0.3 pF
limit. The integration notes give the port's figure.

The partition's hold margins
----------------------------

The eight-lane partition keeps the base grade's hold margins by endpoint class
(specification, section Hold margins) on purpose. The margins were derived
from the base grade's sign-off reading, the grade changes only the lane count,
and the partition's hold ends are the same classes on the same SRAM and port
structure, so a grade-only set of margins would have had no reading of its own
to be derived from. The result is +0.099 ns at a write of the search SRAM from
the tile buffer's queue, 2 ps under the 0.101 ns that the margins were derived
to give: on this layout sign-off reads 0.031 ns below the flow at that SRAM
input, against 0.026 ns in the base grade. Sign-off passes, and the 2 ps
stand with the grade's open items.

Base grade
----------

``make signoff`` of the base grade ran on a clean checkout of f33044c with an
empty build folder, beside the record run (43 minutes). It ended ``SIGNOFF
PASS`` at ``ste_track`` (31 checks, record included) and ``ste_top_eco1``
(33), and every own check passed with release 1.3's figures: scan shift
through 96 chains, the four-state runs, 0 trunk faults in 290 and 352 trunk
nets, no clock pin over 0.5 ns, partition utilization 53.3%, flat timing in
both modes at both corners, the static drop, the views' arcs, the workload at
eight and ten lanes and ECO 1's overflow comparison (163 against 167 gcell
edges). Every planted case failed as planted. Its layouts against release
1.3's release run (5f21d57):

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.3
   * - ``build/ste_track/final.def``
     - equal byte for byte
   * - ``build/ste_top/final.def`` (release 1.2's top, ECO 1's start)
     - equal byte for byte
   * - ``build/ste_top_eco1/final.def``, ``final.gds``
     - equal byte for byte
   * - GDS, LEF, Liberty at three corners, netlist, SDC, pins and scan
       reports of both levels in ``build/views``
     - equal byte for byte
   * - SPEF views at three corners
     - equal but for the date in the header


Release run
-----------

``make signoff-l8 SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit 08e841d, with an empty build folder, took 35 minutes. Both levels'
routed DEFs and GDS files came out byte for byte as in the recorded run, and
the figures held to the record.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_track_l8: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_top_l8: 32 passed; not applicable: frozen, faults
   FRAME_RATE worst 1048576 mean 1048576 cycles a frame, 64.00 cycles a kernel, 114.4 frames/s at 120 MHz
   FRAME_RATE PASS

Every own check passed again (scan shift through 96 chains, the four-state
runs, trunks, clock slew, TopMetal2 spacing, partition utilization 52.2%,
flat timing in both modes at both corners, the static drop and the views'
arcs), and every planted case failed as planted.

On the same commit, the base grade's ``make signoff SIGNOFF_FLAGS=--release``
ran beside it on a clean checkout with an empty build folder (34 minutes). It
ended ``SIGNOFF PASS`` at ``ste_track`` (31 checks) and ``ste_top_eco1`` (33),
with ``record`` passing at both, and every own check passed with release 1.3's
figures. Its three routed DEFs, the ECO'd top's GDS and every view but the
SPEF files' header date are again byte for byte release 1.3's.

What was not run
----------------

One weakness came out of the attempts. The strong drivers that the top's
clock tree stage gives ``test_mode``'s long branches are not held against the
later repairs, which read a constant net and may size them down. The base
grade's top has one of them at ``sg13g2_buf_2`` and passes, and the adopted
eight-lane top keeps all three at ``sg13g2_buf_8``. Attempts 1 and 3 failed
the electrical check on it. Holding them would change the base grade's
layout, so it is left open.

The frame rate is measured on the RTL only, in the reset configuration. The
attempts on the overflow were signed off with ``--only slack,electrical``,
not in full, and attempt 2 was not routed.
