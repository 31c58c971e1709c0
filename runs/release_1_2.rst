Release 1.2 sign-off
====================

Release 1.2 was judged by ``make signoff`` on clean checkouts, with an empty
build folder and four threads. It holds the changes of two records: the
partition's hold buffers and area (:doc:`partition_recovery`) and the top's
route on a changed partition (:doc:`top_route_robustness`). The RTL is still
that of 10dc533 and the testbench that of release 1.1.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` on commit be76fc1 took 35 minutes.
Both levels passed, every one of the project's own checks passed and every
planted case failed, and ``runs/signoff.csv`` holds the figures of this run
(commit eb7542e, the release commit).

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed, 288 s
   PASS  drc          3 of 3 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 565 s
   SIGNOFF PASS ste_track: 30 passed; not applicable: frozen, levels, faults, record

   SIGNOFF PASS ste_top: 31 passed; not applicable: frozen, faults, record

   PASS trunks: 290 trunk nets, 0 faults
   PASS trunks: 352 trunk nets, 0 faults
   PASS partitions: partition utilization 53.3%
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner fast, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner fast, extracted parasitics)
   PASS ir: every rail within 3.0% of 1.2 V

An earlier record run on 0d731e5 failed ``ste_track`` on gatesim,
equivalence, structure, crossings, power, drop and parasitics. The shared
SRAM tie cells drove nets of the same name as the cells, which the sign-off's
netlist reader and extraction could not take apart. The groups ``slack`` and
``electrical`` that had judged the layouts before do not read the netlist, so
they had passed. The nets were renamed in be76fc1, with the layout otherwise
unchanged, and ``parasitics``, ``structure``, ``equiv``, ``slack`` and
``electrical`` passed on it before the run above.

.. list-table:: Sign-off figures, release 1.1 (36aa0c5) and 1.2 (be76fc1)
   :header-rows: 1

   * - Figure
     - ste_track 1.1
     - ste_track 1.2
     - ste_top 1.1
     - ste_top 1.2
   * - Setup WNS, every mode and corner (ns)
     - +0.576
     - +0.658
     - +0.418
     - +0.378
   * - Hold WNS, every mode and corner (ns)
     - +0.101
     - +0.122
     - +0.044
     - +0.070
   * - Placed cells
     - 21,296
     - 19,946
     - 19,169
     - 18,683
   * - Cell area (um2)
     - 376,610
     - 365,785
     - 337,034
     - 328,568
   * - Power at the workload (mW)
     - 24.0
     - 24.0
     - 110.9
     - 111.3
   * - Static drop, sign-off alone
     - 0.030%
     - 0.031%
     - 0.102%
     - 0.108%

The project's flat timing of the top with its four partitions reads its worst
setup at +0.340 ns (``func``, slow) and its worst hold at +0.032 ns (``func``
and ``shift``, fast), against +0.238 and +0.040 ns in release 1.1. The drops
of both levels added are 1.76 mV on VDD, 1.90 mV on VSS and 1.41 mV on the
array supply, at most 0.158% of 1.2 V. ``make views-arcs`` finds no
optimistic arc at either level, with a worst margin of +3.9 ps.

The partition's hold at every endpoint, as the flow and as this run's
extraction read it (``make ste_track-hold-correlation``), gives the same table
as the second layout of the specification's section Hold margins, since the
layout is the same.

Power by group
--------------

``make signoff`` now ends with ``make report-power``, which sums the
sign-off's per-instance table of the workload (``func``, typical corner) by
cell group and times a scan shift at 25 MHz on the same extraction (random
scan data, see :doc:`power`). Figures in milliwatts. SRAM figures rest on the
SRAMs' Liberty and are estimates. The top's rows hold its own cells, without
the four partitions.

.. list-table::
   :header-rows: 1

   * - Group
     - ste_track 1.1 func / shift
     - ste_track 1.2 func / shift
     - ste_top 1.1 func / shift
     - ste_top 1.2 func / shift
   * - Clock network
     - 3.31 / 1.40
     - 3.56 / 1.42
     - 4.03 / 2.03
     - 4.27 / 1.97
   * - Registers
     - 11.84 / 9.05
     - 11.86 / 9.06
     - 4.92 / 6.44
     - 4.86 / 6.37
   * - SRAMs
     - 3.33 / 1.95
     - 3.33 / 1.95
     - 3.34 / 7.18
     - 3.34 / 7.18
   * - Combinational
     - 5.50 / 7.85
     - 5.29 / 7.71
     - 2.65 / 3.83
     - 2.68 / 3.73
   * - Total
     - 23.99 / 20.24
     - 24.04 / 20.13
     - 14.93 / 19.49
     - 15.15 / 19.26
   * - Leakage, in the total
     - 0.005 / 0.006
     - 0.005 / 0.005
     - 0.006 / 0.006
     - 0.006 / 0.006
   * - Hold buffers, in the total
     - 0.217 / 0.242 (1,320 cells)
     - 0.059 / 0.062 (384 cells)
     - 0.082 / 0.527 (2,433 cells)
     - 0.062 / 0.401 (1,865 cells)

The partition's clock network draws 0.25 mW more in ``func`` with the 97
balance buffers, and its combinational cells 0.21 mW less, 0.16 mW of it in
the 936 fewer hold buffers, so its total stays at 24.0 mW. The report shows no layout cause for a
further saving that this release could act on: the clock cells were not
checked against their loads, and the top's SRAMs in ``shift`` draw 7.18 mW
because their enables follow the shifting registers, which the frozen RTL
sets.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of eb7542e took
28 minutes. Both levels passed under the release bars, every main figure
within the record's tolerance, and the layouts of both levels came out byte
for byte the same as in the recorded run. Every one of the project's own
checks passed again, the views' arc comparison and the power reports
included, and every planted case failed.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_track: 31 passed; not applicable: frozen, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_top: 32 passed; not applicable: frozen, faults

CI (``.ci/run`` with an empty home folder on a clean clone of the release
documents, 9b47129) passed in 7 minutes.
