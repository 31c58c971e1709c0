Eight-lane grade: sign-off
==========================

The eight-lane grade was judged by ``make signoff-l8 SIGNOFF_FLAGS=--record``
on a clean checkout of 370b124 with an empty build folder and four threads. It
made the grade's copy of the source, synthesized both levels, laid them out to
GDS, wrote the views, ran the sign-off command on ``ste_track_l8`` and then
``ste_top_l8``, and then the project's own checks, each with its planted
fault, and the full-frame rate simulation of both grades. The run took
41.5 minutes, and ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  lvs          10 of 10 items passed, 323 s
   PASS  slack        30 of 30 items passed, 359 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 777 s
   figures: bench_kernel_cycles=64 synth_cells=18940 die_area_um2=1.0951e+06 cell_area_um2=4.0397e+05 power_mw=28.956 setup_slack_ns=0.62255 hold_slack_ns=0.098871
   SIGNOFF PASS ste_track_l8: 29 passed; not applicable: frozen, levels, goals, faults, record

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  lvs          12 of 12 items passed, 356 s
   PASS  bench        16 of 16 items passed, 479 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=10443 die_area_um2=7.0908e+06 cell_area_um2=3.3977e+05 power_mw=132.93 setup_slack_ns=0.32967 hold_slack_ns=0.034739
   SIGNOFF PASS ste_top_l8: 31 passed; not applicable: frozen, faults, record

   SCAN PASS 16 chains, 1330 cycles of 40 ns
   SCAN PASS 80 chains, 1330 cycles of 40 ns
   XPROP PASS
   PASS trunks: 290 trunk nets, 0 faults
   PASS trunks: 262 trunk nets, 0 faults
   PASS tm2_spacing: no place under 5.0 um beside the 0 wide parts
   PASS partitions: partition utilization 52.2%
   PASS clock_slew: 5054 clock pins, 0 over 0.500 ns (mode func, corner slow)
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner fast, extracted parasitics)
   PASS ir: every rail within 3.0% of 1.2 V
   PASS arcs: 1274 figures at slow: 0 optimistic, 0 on one side only, 70 with no path on either
   FRAME_RATE PASS

Mutants were caught at 90% in the partition and 100% at the top, in control
logic too. Every planted fault of the own checks failed as planted (a cut scan
chain, gates with their test enable tied low, the partition reset from its own
synchronizer, a short top chain, a register without reset, a weak clock root,
trunk faults, a wide TopMetal2 pair, half the cells, a wide row gap, heavy
boundary nets, a single supply feed, a cut chain in the scan report, a view 2%
fast, a truncated power table, and the six-lane copy at the eight-lane frame
limit). The routed DEFs of both levels are byte for byte those of the run before.

That earlier ``make signoff-l8``, without the record, on a clean checkout of
3a35813, took 40.7 minutes. Both levels passed every check but ``record``,
which had no figures yet, and the top failed ``levels`` for that reason. Of
the own checks, only the planted short scan chain failed for another reason
than planted: the check expected the base grade's 202 flops on chain 3, and
the eight-lane chain 3 holds 216. The check now takes the length from the
chain report (370b124).

Timing and margins
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ste_track_l8``
     - ``ste_top_l8``
     - Base grade (release 1.3)
   * - Setup, worst over modes and corners
     - +0.623 ns
     - +0.330 ns
     - +0.658 / +0.378 ns
   * - Hold, worst over modes and corners
     - +0.099 ns
     - +0.035 ns
     - +0.122 / +0.070 ns
   * - Flat setup / hold, top with four partitions
     - n/a
     - +0.285 / +0.035 ns
     - +0.339 / +0.030 ns
   * - Cell area (um2)
     - 403,973
     - 339,768
     - 365,785 / 337,393

The partition's layout keeps the base grade's hold margins by endpoint class
(specification, section Hold margins). Its worst hold end is a write of the
search SRAM from the tile buffer's queue at +0.099 ns, 2 ps under the 0.101 ns
that those margins were derived to give in the base grade: on this layout the
sign-off reads 0.031 ns below the flow at that SRAM input, against 0.026 ns in
the base grade's table. The top's worst hold is ``scan_in[69]`` into a volume
store read register in ``func`` at the fast corner, +0.035 ns, where the base
grade's top had +0.070 ns. The top's worst setup is the read of boundary
bank 0 into ``g_read[4].captured[35]``, +0.330 ns after the band trunk split.
Before the split the worst was the core reset from its port into the
scheduler, +0.073 ns. (An earlier edition of this record named the reset path
for both; the sign-off report of this run names the bank read.)

Own checks
----------

Scan shift passes through all 16 chains of the partition alone and all 80 of
the top with its four partitions. The four-state run leaves no control output
unknown after reset on the RTL and the synthesized netlists. The trunk report
has 0 faults in 290 trunk nets of the partition and 262 of the top. No clock
pin is over 0.5 ns at either level, in either mode, at any corner. TopMetal2
has no spacing violation. The partition check reads 52.2% utilization and no
channel over 60 um. Flat timing of the top with its four partitions passes
``func`` and ``shift`` at slow and fast. The Liberty views of both levels are
nowhere optimistic against flat timing.

The static drop of both levels added is at most 0.193% (VSS: 0.502 mV in the
partition, 1.818 mV at the top), against the 3% budget and the 1.0% and 2.0%
shares.

Frame rate
----------

``make GRADE=l8 frame-rate`` runs four back-to-back frames of 128 lines and
128 kernels at the ``FRAME`` reset value, the first filling the pipeline:

.. code-block:: text

   FRAME_RATE frame 0 cycles 1049180 results 16384 frame_end ok model ok from_first_beat
   FRAME_RATE frame 1 cycles 1048576 results 16384 frame_end ok model ok measured
   FRAME_RATE frame 2 cycles 1048576 results 16384 frame_end ok model ok measured
   FRAME_RATE frame 3 cycles 1048576 results 16384 frame_end ok model ok measured
   FRAME_RATE worst 1048576 mean 1048576 cycles a frame, 64.00 cycles a kernel, 114.4 frames/s at 120 MHz
   FRAME_RATE PASS

That is 64 x 16,384, 4,055 cycles under the limit of 1,052,631. Every
result of all four frames matched the model (about 16 s a frame in the
model). The base grade's copy takes 1,441,792 cycles a frame (88 x 16,384, 83.2
frames/s), and ``make GRADE=l8 frame-rate-case`` fails it at the eight-lane
limit, as planted. Only the reset configuration is run, with the DMA never
idle and the results always taken.

Power
-----

Power at the typical corner, from ``make GRADE=l8 report-power``: ``func`` at
the workload's activity in the sign-off's table, ``shift`` at 25 MHz with
random scan data. SRAM figures rest on their Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Partition func
     - Partition shift
     - Top's own func
     - Top's own shift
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
in ``func`` and 113.1 mW in ``shift``, against 111.3 mW in ``func`` in the base
grade (partition 24.04 mW, top's own cells 15.16 mW). The partition grows by
4.9 mW (20%) with its two more lanes and the normalizer's faster rate, and the
top's own cells by 2.0 mW with the partitions' streams arriving 88/64 times as
often. The report groups cells by kind, not by unit, so the share of the lanes
is not measured apart.

Base grade unchanged
--------------------

The stage scripts are shared by both grades and read the grade's settings
only where ``GRADE=l8`` is given. On a clean checkout of 370b124 with an empty
build folder, ``make build/ste_track/final.def build/ste_top/final.def
build/ste_top_eco1/final.def views`` rebuilt the base grade in 5.4 minutes.
Its three routed DEFs and the ECO'd top's GDS are byte for byte those of
release 1.3's release run (5f21d57), and its LEF and Liberty views equal the
ones committed in ``views/``. The synthesis script's change gave byte-equal
netlists of both levels as well (:doc:`l8_outline`).

A whole ``make signoff`` of the base grade then ran on c99a236 in the same
build folder (33 minutes): ``SIGNOFF PASS`` at ``ste_track`` (31 checks,
record included) and ``ste_top_eco1`` (33), and every own check passed with
release 1.3's figures (partition utilization 53.3%, 352 top trunk nets
without fault, ECO 1's overflow comparison 163 against 167 gcell edges, the
workload at eight and ten lanes).

What was not run
----------------

The grade has no release yet, so the run was not made with the release bars.
The frame rate is measured on the RTL only, in the reset configuration. The
top's global route overflow after repair (97 gcell edges, against 49 in the
base grade) stands in ``signoff/pending`` (:doc:`l8_layout`).
