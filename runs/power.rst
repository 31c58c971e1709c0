Power by cell group at the typical corner
=========================================

We split the power of both levels of release 1.1 by cell group with
``make report-power CHECK_BUILD=/var/cache/ste-rec12`` at commit b31c6bb, on
the layouts and sign-off outputs of the release's recorded run. The functional
figures add up the sign-off's own per-instance table, which is computed at
``typ_1p20V_25C`` with the testbench's sustained-workload activity. The
sign-off computes no shift power, so the scan shift figures come from a session
of ours on the same layouts and the same typical extraction, with a 40 ns clock
on every clock port. The run took 38 s on four threads: 16 s and 19 s for the
two shift sessions, 1 s and 2 s for the reports.

.. list-table:: Inputs read (sha256, first 12 digits)
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``power/instances.tsv``
     - ``parasitics/typ_1p20V_25C.spef``
   * - ``ste_track``
     - 2f74e0082c3a
     - 5ad381c0083f
     - 3940e754813d
   * - ``ste_top``
     - 6500aeae3958
     - 3d3c1ab32514
     - f0ab086e3d68

The session reads each layout from its DEF, because the installed OpenROAD
refuses the cache's ``final.odb`` (database schema 0.139, where it reads up to
0.129). The report matches every line of the sign-off table to the layout by
instance name and master, and every instance of the layout to a line, so the
two describe the same cells.

Groups
------

The clock network is the set of buffers, inverters and clock gates that are
reached from the clock ports over the layout's nets. At the partition it holds
656 cells on 657 nets from ``clk_core``, and at the top 836 cells on 839 nets
from ``clk_core``, ``clk_axi`` and ``clk_rfbus``. The trees end at register,
SRAM and partition clock pins, whose power stays with those cells. Registers
are the flops and latches of the Liberty (here only ``sg13g2_sdfrbpq_1`` and
``_2``), SRAMs are the ``RM_IHPSG13_*`` macros, and every other cell is
combinational, tie cells and antenna diodes included. Fill cells are left out.
The hold buffers are the cells named ``hold*``, and at the top also
``port_hold*``.

Scan shift activity
-------------------

The shift figures rest on an assumption: the scan data is random, so every
register output and every ``scan_in`` port toggles 0.5 times per cycle.
``scan_en`` and ``test_mode`` are held at 1, the other inputs are held steady,
tie cells are constant, and the tool propagates the rest. Two settings of the
tool had to be overridden to get there:

- The tool runs a gated clock at the rate of the gate's functional enable and
  leaves the test enable out. Left alone, it gave some of the top's register
  clocks as little as an eighth of the full rate. In shift ``scan_en`` holds
  every ``sg13g2_slgcp_1`` open through its ``SCE`` pin, so the gates'
  outputs are set to the full clock, two transitions per cycle.
- The tool carries no activity across a clock-to-output arc of a macro's view,
  so the partitions' outputs would stay at none. The top's shift session reads
  the partitions as black boxes, whose outputs then take the 0.5 set on them
  (they come straight from the partition's registers). The copies add no power
  there, and the sign-off table carries them at zero too, since the view has no
  power data.

Results
-------

.. list-table:: Power by group in mW, typ_1p20V_25C (SRAM figures from the SRAMs' Liberty, an estimate)
   :header-rows: 1

   * - Level, mode
     - Clock network
     - Registers
     - SRAMs
     - Combinational
     - Total
     - Leakage
     - Hold buffers
   * - ``ste_track``, func
     - 3.312
     - 11.844
     - 3.332
     - 5.504
     - 23.993
     - 0.00548
     - 0.217 (0.9%)
   * - ``ste_track``, shift
     - 1.396
     - 9.054
     - 1.946
     - 7.846
     - 20.241
     - 0.00553
     - 0.242 (1.2%)
   * - ``ste_top``, func
     - 4.031
     - 4.916
     - 3.338
     - 2.646
     - 14.930
     - 0.00635
     - 0.082 (0.6%)
   * - ``ste_top``, shift
     - 2.032
     - 6.439
     - 7.181
     - 3.833
     - 19.486
     - 0.00640
     - 0.527 (2.7%)

The top's figures are its own cells. With the four partition copies at the
partition's own totals, the block draws about 110.9 mW in ``func`` and
100.5 mW in ``shift``. The hold buffers are all combinational cells, 1,320 at
the partition and 2,332 plus 101 port hold cells at the top. The full reports
are ``build/reports/power_ste_track.txt`` and ``power_ste_top.txt``, and the
shift sessions' per-instance tables are in ``build/power/``.

In shift the top's eight SRAMs draw 7.18 mW, about twice their functional figure.
Their enables (``A_MEN``) are held by neither ``scan_en`` nor ``test_mode``,
so they follow the shifting registers and are high 62% of the time, and the
SRAMs are read or written in most shift cycles.

Not covered
-----------

- The SRAMs' data outputs have no Liberty function, so the tool gives them and
  the logic that only they feed no activity in shift: 224 pins at the
  partition and 1,028 at the top, 128 and 512 of them SRAM outputs.
- The tool puts a net's switching on its driving cell, so the top's 332 nets
  driven by the partitions' outputs are counted in neither mode. Their wire
  capacitance in the extraction is 12.8 pF, about 0.11 mW at the shift
  activity.
- The partition's functional total at the top comes from the partition's own
  testbench, not from its place in the top.
- In shift the constraints' ``clk_axi`` (a copy of ``clk_core``) draws warning
  STA-1062 for its missing path from ``clk_core``. Every clock pin was
  checked at 2 transitions per 40 ns all the same.

``make report-power-case`` cuts the partition's table off in the middle of
line 20,000. The report refuses it and writes nothing:

.. code-block:: text

   FAIL power: build/checks/power_case/instances.tsv:20000: the last line ends without a newline, so the table is cut short
