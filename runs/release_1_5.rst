Release 1.5 sign-off
====================

Release 1.5 revises the eight-lane grade's base layers so that a later fix can
be made in metal alone (specification, section Spare cells). Both levels get
groups of spare cells where the registers are, and the drivers of
``test_mode``'s tree are held against the repairs that follow the clock tree
stage. The base grade does not change. The figures come from ``make
signoff-l8`` on clean checkouts with an empty build folder and four threads,
unless the text names another run.

Recorded run
------------

``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of 67dee8e
with an empty build folder took 61.5 minutes, beside the base grade's
run on the same commit. Both levels passed with the die-area goals and
``bench_kernel_cycles``, every one of the project's own checks passed, every
planted case failed as planted, and the full-frame rate passed.
``runs/signoff.csv`` holds the figures of this run. The views that ``make
GRADE=l8 views`` wrote give LEF and Liberty files equal to the ones in
``views/l8``, and the spare lists equal to the committed ones.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  slack        30 of 30 items passed, 169 s
   PASS  lvs          10 of 10 items passed, 248 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  mutants      2 of 2 items passed, 881 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=18940 die_area_um2=1.0951e+06 cell_area_um2=4.1473e+05 power_mw=29.66 setup_slack_ns=0.6215 hold_slack_ns=0.072703
   SIGNOFF PASS ste_track_l8: 30 passed; not applicable: frozen, levels, faults, record

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 79 s
   PASS  bench        16 of 16 items passed, 170 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  clocks       22 of 22 items passed, 630 s
   PASS  lvs          12 of 12 items passed, 632 s
   PASS  drc          3 of 3 items passed, 938 s
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=10443 die_area_um2=7.0908e+06 cell_area_um2=3.671e+05 power_mw=137.36 setup_slack_ns=0.21275 hold_slack_ns=0.068278
   SIGNOFF PASS ste_top_l8: 31 passed; not applicable: frozen, faults, record

Before it, three record runs failed and were corrected, as described below:
52d5210 (the chain table stopped at a spare inverter, and flat timing failed
at ``func`` slow), 8897338 (the sign-off's lock check, on the changed chain
table) and a73c074 (the top's clock check, a port register 0.516 ns before
the mean; every own check passed in that run). The base grade's ``make
signoff`` on 67dee8e passed ``ste_track`` (31 checks) and ``ste_top_eco1``
(33) with release 1.3's figures, and its three routed DEFs and the ECO'd
top's and the partition's GDS are byte for byte release 1.3's.

Spare groups
------------

The groups are placed at the end of the first global placement, before scan
stitching (``flow/spares.tcl``). For each clock that the level gives them, a
greedy cover of the placed registers picks group centres on a 25 um grid,
each centre reaching the most registers that no earlier centre reaches. The
reach is 150 um less half the flops' width and a row, so that the rule holds
from the flops themselves. The count that 1% of the standard-cell area asks
for is smaller at both levels, so the spread rule sets it. Each group then
takes the nearest two rows that hold its width, clear of fixed cells, hard
blockages, cut rows and the groups placed before it, as fixed instances.
Detailed placement legalises the rest around them, and scan stitching puts
the spare flops on the chains by location like every other flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Clocks
     - Groups (the area share asks)
     - Spare cells, area
     - Registers, worst distance to a spare flop on their clock
   * - ``ste_track_l8``
     - ``clk_core``
     - 38 (15)
     - 570, 9,790.5 um2
     - 3,446, 124.08 um
   * - ``ste_top_l8``
     - ``clk_core``, ``clk_axi``
     - 63 and 2 (10)
     - 975, 16,746.9 um2
     - 2,477 on ``clk_core``, 141.12 um; 95 on ``clk_axi``, 118.68 um

The two ``clk_axi`` groups (23 and 29) sit by the north edge beside the
register file, and no group serves the pass-through bus's stages on
``clk_rfbus``. ``runs/ste_track_l8_spares.png`` and
``runs/ste_top_l8_spares.png`` mark every spare cell of the routed levels.

``make GRADE=l8 spare-report`` writes the report of each routed level, which
is where a metal-only fix starts. The first lines of the partition's, and one
flop and one gate of group 00:

.. code-block:: text

   level ste_track_l8
   database build/l8/ste_track_l8/final.odb
   groups 38
   cells 570
   used 0
   area 9790.50 um2

   group 00 clock clk_core         box     44.160    207.900     80.640    215.460 cells 15 used 0
   cell spare_00_sdfrbp_0    sg13g2_sdfrbp_1  flop at     44.160    207.900 R0   unused
     in  CLK     clknet_leaf_17_clk_core            clock clk_core
     in  D       spare_00_lo                        tie spare_00_tielo_0
     out Q       spare_00_sdfrbp_0__scan_q          scan next spare_00_sdfrbp_1/SCD
     out Q_N     -                                  open
     in  RESET_B spare_00_hi                        tie spare_00_tiehi_0
     in  SCD     net2443                            chain 0 position 1 of 220
     in  SCE     net1951                            scan enable scan_en
   cell spare_00_nand2_0     sg13g2_nand2_1   gate at     48.960    211.680 MX   unused
     in  A       spare_00_hi                        tie spare_00_tiehi_0
     in  B       spare_00_lo                        tie spare_00_tielo_0
     out Y       -                                  open

Every spare cell is held (``dont_touch``) and fixed. Gates and ties are held
from their placement on, and flops from the end of the clock tree stage,
because the tree builder connects their clock pins. Both routed levels keep
every spare's master and place, and no cell is used. The 76 partition flops
are on ``clk_core``, and at the top 126 are on ``clk_core`` and 4 on
``clk_axi``, as their groups were placed.

The spread check (``make GRADE=l8 check-spares``, part of ``make checks`` in
the eight-lane grade) passes at both levels. Its planted case moves group 08,
which alone reaches 92 partition registers, into the far corner of the core,
and the check then fails on exactly those 92 registers.

Scan with the spare flops
-------------------------

The spare flops are on the chains with ``SE`` on ``scan_en``. The partition's
16 chains hold 220 or 221 flops (216 at most in release 1.4) and the top's 16
chains at most 201 (191), all within 250. The partition's spare flops are on
the ungated clock, and the stitcher keeps each clock gate's flops together,
so 68 of them sit at the start of chain 0 and 8 at the start of chain 1. The
scan shift simulation passes through all 16 partition chains and all 80 top
chains with the spares in. The first recorded run (52d5210) stopped in the
partition's chain table at the first spare inverter, whose output is open.
The chain table is a locked file, so the simulation of the eight-lane grade
reads copies of the routed netlists without the spare buffers and inverters
(114 in the partition, 195 at the top), which drive nothing
(``scripts/scan_netlist.py``). A buffer with an open output that is not a
spare stops the copy, and its planted case (``make GRADE=l8
scan-netlist-case``) fails so.

Exceptions and the list of unused cells
---------------------------------------

No sign-off check needs an exception for an unused spare. The partition's
first full sign-off with the spares in passed ``structure`` (no constant
output, unread input or undriven net found), ``equiv`` (every point proved)
and ``constrained`` with no entry for them, and the flow's placed check found
no unconstrained endpoint. A configuration that listed the 494 unused gate
and tie outputs as allowed constant outputs failed the structure check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 5 s
           pass constant_output: 0 unlisted constant outputs
           fail listed: 494 [[allow]] names that match no finding: constant_output spare_00_a21oi_0/Y, ...

Nothing is excepted, by pattern or by name. The list of unused spare cells,
generated from the spare report by ``scripts/spare_exceptions.py`` (``make
GRADE=l8 spare-exceptions``), is committed as
``signoff/ste_track_l8.spares.toml`` and ``signoff/ste_top_l8.spares.toml``,
and each level's sign-off compares it with the one built from the routed
level (``rebuilt``). A fix that wires a spare must regenerate it (``make
GRADE=l8 spare-exceptions-update``). The planted case (``make GRADE=l8
spare-exceptions-case``) rewires ``spare_03_nand2_1``'s input B to
``scan_en`` and then fails on the committed list:

.. code-block:: text

   differs unused spare_cells: spare_03_nand2_1 is listed in signoff/ste_track_l8.spares.toml but used in ste_track_l8
   FAIL spare_exceptions: signoff/ste_track_l8.spares.toml and build/l8/checks/spares_case/spares.txt differ in 1 name

Held drivers of case-analysis nets
----------------------------------

Case analysis holds ``test_mode`` in every reading of the flow. From the
clock tree stage on, every buffer and inverter of its tree is held at both
levels (2 cells in the partition, 13 at the top; ``hold_case_drivers`` in
``flow/clock_trunks.tcl``). The top's tree stage lifts the case for its own
repair and gives the long branches their strong drivers first.

The bad input is release 1.4's blockage attempt, which failed the electrical
check with four slew misses on ``test_mode``'s net (1.115 ns) after a later
repair had sized its branch driver down to ``sg13g2_buf_1``. The same setting,
``place_partial_blockages {{1086.24 1172.64 1290.00 1420.64} 25}``, was laid
out with the spares and held drivers on the flow of ba7370e and routed with
no violation:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 51 s
   PASS  slack        36 of 36 items passed, 51 s
   figures: period_ns=8.333 setup_slack_ns=0.17456 hold_slack_ns=0.009136

Its 13 tree cells have the same masters in the final database as at the end
of the tree stage (one ``sg13g2_buf_1``, three ``sg13g2_buf_2``, three
``sg13g2_buf_4``, six ``sg13g2_buf_8`` and one ``sg13g2_inv_1``). On the
released flow (with the two timing changes below) the same setting again
passes ``electrical`` (19 of 19), but misses setup by 0.328 ns from
``res_ready`` into the result queue (103 endpoints), which the blockage
pushes away from its port. Neither blockage layout was adopted. The base
grade's one such driver (``sg13g2_buf_2`` at the top) is not held, so that
its layout stays byte for byte; it passes, and it is listed as open.

Timing against release 1.4
--------------------------

The partition's setup stays at +0.622 ns. Its hold fell from +0.099 to
+0.073 ns, on the same endpoint class (queue registers into an SRAM's data
input). The repair aims that class at 0.130 ns in the flow, and the groups
change the placement that it works on. An aim of 0.155 ns there gave hold
+0.135 ns but setup +0.526 ns (``llr_ready`` into the output queue), so the
aim was kept.

The top's clock tree is 0.2 ns deeper. The cause is the partition's new
views, not the top's own spares: with release 1.4's partition views the top's
tree (without spares) is release 1.4's to the cell (650 cells, 2.565 ns
insertion at the slow corner), with the new views 721 cells and 2.759 ns, and
794 cells with the top's spares. The new partition's clock pin is a little
lighter (0.161 against 0.174 pF) and its tree 23 ps shorter, and the tree
builder answers with a deeper tree. The top registers' mean clock arrival,
from which every port budget counts, moved about 0.27 ns later, while the
dispatcher's registers by the north edge and the scheduler stayed where they
were. Three things followed from it, each found by a run:

* The reset input's 4.5 ns budget into the dispatcher's configuration
  registers and the scheduler shrank by as much. The first layout signed off
  at +0.018 ns there, and flat timing, which counts the budget from the mean
  of every register, failed at -0.046 ns in the record run on 52d5210. The
  hold repair's delay cells at those registers' data pins, placed for their
  other paths, sit on the reset's paths too.
* Two of the dispatcher's capture registers, on ``rf_in`` paths, came 0.516 ns
  before the mean, over the sign-off's 0.5 ns for registers on port paths
  (record run on a73c074, ``clocks`` at the top).
* The top's worst setup is now the read of boundary bank 2, +0.213 ns against
  release 1.4's +0.330 ns on bank 0, the class that sets the top's setup.

The grade's top settings answer the first two:

* the configuration registers' clock gate waits behind three balance buffers
  (``late_clock_gates``), which took the reset path from +0.018 to
  +0.074 ns, less than the buffers' delay, since the hold repair then padded
  the same pins again;
* delay cells on paths short of 0.2 ns of setup are made smaller where every
  hold path through them keeps 0.15 ns at the fast corner (``hold_pad_trim``,
  in the global route stage; 16 cells, all made smaller);
* the layout's timing carries 0.15 ns more setup on the reset's paths
  (``reset_input_margin``, in ``flow/top/read_margins.sdc``), since flat
  timing reads them about 0.12 ns tighter than the top's sign-off;
* after the global route's repairs, every register on a port path is kept
  within 0.35 ns of its clock's mean (``port_register_lead``): 9 balance
  buffers ahead of the early registers' clock drivers, on trunk nets of the
  trunk rule. The global route's estimate read the worst capture register at
  0.392 ns where the sign-off read 0.516 ns. Done in the tree stage, the same
  step with three buffers moved the global route's overflow from 77 to 146
  gcell edges, so it follows the repairs.

With all four the top signs off at setup +0.213 ns (boundary bank 2's read,
117 ps under release 1.4's, named above) and hold +0.068 ns (``scan_in[69]``
into a read register, against +0.035 ns), and flat timing passes with +0.174
and +0.057 ns. The record run on 8897338 stopped earlier, at the sign-off's
lock check, because the scan chain table had been changed to pass over the
spares' open outputs. That file is locked, so it is back as it was, and the
simulation reads netlist copies without those cells instead (section Scan
with the spare flops).

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.4
     - Partition 1.5
     - Top 1.4
     - Top 1.5
   * - Sign-off setup / hold (ns)
     - +0.623 / +0.099
     - +0.622 / +0.073
     - +0.330 / +0.035
     - +0.213 / +0.068
   * - Flat timing of the top, setup / hold (ns)
     -
     -
     - +0.285 / +0.035
     - +0.174 / +0.057
   * - Global route overflow after repair (gcell edges / tracks)
     - 1 / 1
     - 1 / 1
     - 97 / 105
     - 65 / 71
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Utilization (partition check)
     - 52.2%
     - 53.6%
     -
     -
   * - Standard-cell area, sign-off (um2)
     - 403,973
     - 414,734
     - 339,768
     - 367,100
   * - Placed cells after detailed placement
     - 21,494
     - 22,326
     - 15,436
     - 16,446
   * - Spare cells, area (um2)
     - none
     - 570, 9,790.5
     - none
     - 975, 16,746.9
   * - Scan chains, longest (flops)
     - 16, 216
     - 16, 221
     - 16, 191
     - 16, 201
   * - Power ``func``: clock network, registers, SRAMs, combinational (mW)
     - 4.41, 14.05, 3.28, 7.21
     - 4.70, 14.45, 3.28, 7.23
     - 4.36, 5.32, 4.46, 2.96
     - 5.23, 6.00, 4.46, 3.03
   * - Power ``func``, total (mW)
     - 28.96
     - 29.66
     - 17.11 (block 132.9)
     - 18.72 (block 137.4)
   * - Power ``shift``: clock network, registers, SRAMs, combinational (mW)
     - 1.67, 10.04, 1.94, 9.74
     - 1.75, 10.20, 1.94, 9.75
     - 2.03, 6.58, 7.18, 3.78
     - 2.18, 6.85, 7.18, 3.99
   * - Power ``shift``, total (mW)
     - 23.38
     - 23.65
     - 19.57 (block 113.1)
     - 20.20 (block 114.8)
   * - Static drop, worst rail of both levels added
     -
     -
     - 0.193% (VSS, 2.32 mV)
     - 0.194% (VSS, 2.33 mV)

Power is the project's report at the typical corner, ``func`` at the
workload's activity and ``shift`` at 25 MHz with random scan data (``make
GRADE=l8 report-power``). The top's figures are its own cells; the
partition copies carry no power in its table.

Top global route overflow
-------------------------

The top's global route overflows at 65 gcell edges by 71 tracks after the
repairs and the port register step (77 by 83 before that step), against 97 by
105 in release 1.4, in the same place: the column's west strip
north of the corridor beside ``u_track0`` (``runs/ste_top_l8_column.png``).
The groups there take their share of the strip, and the overflow fell anyway,
as the repairs after the tree differ. The detailed route is clean at both
levels. The one new attempt on the hot spot padded the scheduler's cells by
four sites on each side during global placement
(``place_unit_padding {u_estimator.u_scheduler.* 4}``), which spreads its
pile without capping the area's density as 1.4's blockage did. It overflowed
at 139 edges on the released flow (120 and 153 on two earlier states of
the flow): the padded cells spread
into the bank channels and the gap, where the partitions' pins already crowd
the routes. The 1.4 blockage gave 79 edges on that state of the flow. Neither was
adopted, and ``signoff/pending`` keeps the row
``l8_top_global_route_overflow`` with the new figure.

Release run
-----------

Release 1.5 is 2963644, which adds the documents and the recorded figures to
67dee8e. ``make signoff-l8 SIGNOFF_FLAGS=--release`` on a clean checkout of
it with an empty build folder took 50 minutes, beside the base grade's
run and the landing check. It passed both levels with the release bars,
``record`` and the goals among them, every own check and planted case, and
the full-frame rate, and its routed DEFs and GDS files are byte for byte
those of the record run.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ste_track_l8: 31 passed; not applicable: frozen, levels, faults

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  lvs          12 of 12 items passed, 416 s
   PASS  drc          3 of 3 items passed, 579 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_top_l8: 32 passed; not applicable: frozen, faults

The base grade's ``make signoff SIGNOFF_FLAGS=--release`` on the same commit
(34.7 minutes) passed ``ste_track`` (31 checks) and ``ste_top_eco1`` (33),
every own check passed, and its three routed DEFs and the GDS files are byte
for byte release 1.3's. The landing check (``.ci/run`` with an empty home
folder) passed on 2963644 in 15.3 minutes.

What was not run
----------------

No metal-only fix was made on this release. The sign-off's frozen check with
``keep = ["base_layers"]``, the regeneration of the list of unused cells by a
fix and a fix's equivalence onto a spare flop are the next job's, and they
are described here and in the specification but not run.

The planted case of the list rewires one gate input. The report also marks a
cell used when a gate output gets a load or a flop's ``Q`` leaves the chain,
and no case plants those. The spare flops are held only from the end of the
clock tree stage, so the placement stage's repairs could resize one. None
was, as the report of both routed levels shows, but nothing prevents it.

The base grade's ``test_mode`` branch driver is not held, so that its layout
stays byte for byte, and the release 1.4 blockage attempt misses setup on the
released flow, as described above. Only one new attempt was made on the top's
overflow, and the padding was tried at one size (four sites), on three states
of the flow (120, 153 and 139 edges). The attempts were laid out to global
route or signed off with ``--only slack,electrical``, not in full. The top's
input hold figures in the integration notes are the sign-off's two worst
paths; the other ports were not read one by one.

