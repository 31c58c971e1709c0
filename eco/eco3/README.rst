ECO 3 patches
=============

ECO 3 puts a reference-energy floor into the eight-lane partition
``ste_track_l8``. A kernel whose reference energy ``Er`` lies below 1024
gives ``p = 0``, and so ``llr = 0``, at all 64 lags. Where a kernel and its
four neighbours all lie below the floor, the fused vector is all 0 and the
result has ``b = 0``, ``EDGE``, ``frac = 0``, ``d = -2048`` and a peak score
of 0. ``ID`` at the top becomes 0x53544504. No port, register or pipeline
stage changes, and the change is made in metal at both levels.

ECO 3 is a patch set of its own, which make applies to a copy after the
grade's patches and ECO 2's:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The floor in ``ste_normalizer`` as one more term of its zero flag,
       ``er[14:10] == 0``, which holds exactly when ``Er < 1024`` because
       ``er`` is at least 16384 whenever ``h > 0``. ``ID`` 0x53544504 in
       ``ste_axi_registers``.
   * - ``model.patch``
     - The floor in the reference model's normalization, the model's checks
       at ``Er`` 1023 and 1024 and at the 15-bit boundary of ``h``, and the
       cases ``floor``, ``shadow``, ``silent`` and ``faint`` in the case
       generator
   * - ``tb.patch``
     - ECO 3's cases folder, the expected ``ID``, the run ``floor``, the
       floor's frames at the end of the ``frames`` run, and checkers of the
       normalizer, of its ``llr`` clock gate and of the register clock gate
       for runs on the RTL alone
   * - ``connections_track.txt``
     - The connection table that the layout stage applies to release 1.5's
       routed partition
   * - ``connections_top.txt``
     - The connection table that the layout stage applies to release 1.6's
       ECO'd top

.. code-block:: sh

   make GRADE=l8 eco3-source        # build/l8/eco3/src, all patches applied
   make GRADE=l8 eco3-synth         # the reference netlists of both levels
   make GRADE=l8 eco3-cases-check   # the patched model's checks and ECO 3's cases
   make GRADE=l8 eco3-model-diff    # results that release 1.6's model gives otherwise
   make GRADE=l8 eco3-rtl-checks    # every run with the checkers on ECO 3's RTL
   make GRADE=l8 eco3-floor-case    # the floor run must fail on release 1.6's RTL
   make GRADE=l8 eco2-survivors     # ECO 2's surviving mutants, killed or proved alike
   make GRADE=l8 eco3-survivors     # ECO 3's surviving mutants, killed or proved alike
   make GRADE=l8 eco3-candidates    # candidate spare groups in both levels' starts
   make GRADE=l8 eco3-route-track   # the ECO on release 1.5's routed partition
   make GRADE=l8 eco3-route-top     # the ECO on release 1.6's ECO'd top
   make GRADE=l8 eco3-gds           # the GDS of both ECO'd levels
   make GRADE=l8 eco3-changes       # nets kept, cut and routed, layers changed at both levels
   make GRADE=l8 eco3-lef           # the ECO'd partition's abstract against release 1.5's
   make signoff-l8                  # sign-off of ste_track_l8_eco3 and ste_top_l8_eco3

To change a patch, edit the patched copy and write the patch again with
``diff -ruN`` against a copy with only the earlier patches applied, with
``a/`` and ``b/`` prefixes and no dates.

Cases
-----

ECO 3's benches read their cases from ``tests/cases/eco3``, which the patched
case generator writes whole and checks with ``--check``. The earlier cases
come out of it byte for byte as in ``tests/cases``, since none of their
kernels has ``Er`` below 2624, and the base grade, ECO 1 and release 1.6 go on
reading ``tests/cases``, whose own check passes with the folder beside it.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - What it reaches
   * - ``floor``
     - 1 of ``G = 1``, ``K = 16``
     - Echoes scaled step by step so that chosen kernels have ``Er`` of
       exactly 1023, 1024, 32767 and 32768 (``h = 1``, ``er = 16384``), and
       others have one bit of ``er[14:10]`` alone set, at the low and high
       end of its range. One kernel and its neighbours all lie below the
       floor.
   * - ``shadow``
     - 1 of ``G = 1``, ``K = 16``, ``MINIMUM_SCORE`` 0x1FE
     - Speckle with samples 112 to 207 of every line replaced by noise of
       5 LSB. Kernels 6 to 10 read the noise alone, mostly below the floor,
       and the strains of kernels 11 to 15 are taken over windows that hold
       their results.
   * - ``silent``
     - 1 of ``G = 1``, ``K = 16``, ``MINIMUM_SCORE`` 1
     - Echoes so weak that every kernel lies below the floor, with search
       lines that still follow the tissue: every result is all 0, with
       ``LOW_SCORE``
   * - ``faint``
     - 2 of ``G = 1``, ``K = 16``
     - Search lines scaled down along the line. With loud references ``es``
       runs down to 0 while ``c`` stays above 0. With references at 1/16,
       one kernel a line has its peak lag within 4 of the next step of
       ``p`` in ``er es``, so that the quotient turns on bit 2 of the
       divisor.

Of the 1,788 results of ECO 3's cases, 163 differ from release 1.6's model:
57 of the 64 of ``floor``, 42 of ``shadow`` and all 64 of ``silent``. The
earlier cases and ``faint``, whose kernels all lie above the floor, differ in
none. ``make GRADE=l8 eco3-model-diff`` prints the counts.

Bench
-----

The run ``floor`` plays the four cases back to back from reset and checks
every result against the model. It then reads the results of the floor's
frames field by field as they left the ports. A result whose model score is
0 must have a peak score of 0, ``EDGE``, lateral offset 0, ``d = -2048`` and
``LOW_SCORE`` exactly when its frame's ``MINIMUM_SCORE`` is above 0, and
every strain must equal the one that the displacements received give. A
strain over a window that holds an all-zero result carries no meaning,
although ``STRAIN_VALID`` is set, and is checked bit for bit all the same. The
run fails if the frames give no all-zero result, none with ``LOW_SCORE`` or
no strain over a window that holds one. The partition level runs it beside
the workload, whose smallest ``Er`` never reaches the floor, and beside
``stalls`` and ``backlog``, whose held result stream stops the normalizer
while a pass waits at its end. The top level
has twelve runs already, the most a bench may have, and plays the same
frames at the end of its ``frames`` run.

``tb/ste_tb_checks.sv`` binds three checkers into the RTL. The sign-off's bench
may not reach into the design, so the designs leave the file out, and make
compiles it beside the bench for runs on the RTL alone.

.. list-table::
   :header-rows: 1

   * - Checker
     - Bound to
     - Rule
   * - ``floor_gives_zero``
     - ``ste_normalizer``
     - Every lag of a kernel whose ``Er``, rebuilt as ``er << h`` from the
       values taken with its lag 0, lies below 1024 leaves with ``llr = 0``
   * - ``llr_clock_on_age_14``
     - ``ste_normalizer``
     - The ``llr`` register's clock pulses at an edge of ``clk``, outside
       reset, once when ``age[14]`` is set there and never otherwise
   * - ``register_clock_on_writes``
     - ``ste_axi_registers``
     - The register clock pulses at an edge of ``clk_axi``, outside reset,
       once when a write to ``CONTROL``, ``FRAME``, ``WEIGHTS`` or
       ``SCORE_THRESHOLD`` takes effect there and never otherwise, the write
       rebuilt from the handshakes

Mutants
-------

The partition level draws its mutants from ``ste_normalizer`` and from
``ste_track_l8`` itself, which as the level's top cannot be kept, and the top
level from ``ste_axi_registers`` and ``ste_top``. With the runs above, the
partition level catches 29 of 30 and 19 of 20 in control logic, and the top
level 30 of 30 and 19 of 20. The survivors change no port. Each has a patch
in ``tests/cases`` and is answered by a make target that applies it to a copy
of ECO 3's RTL. The register clock's enable and the ``llr`` register's clock
enable stuck at 1 fail checkers of the RTL bench, and a change that no input
can show is proved alike at its module's ports from the reset, both ways.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where
     - Answer
   * - Write terms of the register clock's enable stuck at 1
     - ``ste_axi_registers``, ECO 3's top and release 1.6's top
     - ``register_clock_on_writes`` fails in the ``axi`` run
   * - Enable of the ``llr`` register's clock stuck at 1
     - ``ste_normalizer``, ECO 3's partition
     - ``llr_clock_on_age_14`` fails in the ``workload`` run. Out of reset
       the register's input changes only one edge after ``u`` loads, an edge
       that the gated clock takes anyway. A lag that a core reset drops
       between the two loads leaves a new ``llr`` with ``llr_valid`` low,
       which the output queue never takes, so no port of the partition shows
       it, while the normalizer's own ``llr`` port does and the proof at its
       ports fails.
   * - Bit 3 of the lag count's increment inverted
     - ``ste_normalizer``, ECO 3's partition
     - Proved alike: the count still comes back to 0 every 64 lags, and it
       is only compared with 0
   * - Reset value 8 of ``done[BOUNDARY]``
     - ``ste_fusion_scheduler``, release 1.6's top
     - Proved alike: the first group after the reset overwrites it before
       any use. The reset value 8 of ``done[LINE0]``, which shows, fails the
       same proof.

Dropping ``group_active`` from the set term of ``RESULT_STALL`` changes
nothing at the ports either, since the registered ready flags are 0 whenever
no group is active. The proof at the scheduler's ports finds no run that
tells the two apart, but no relation between their registers either, so it
stays unproved and has no make target.

Connection tables
-----------------

Each row of a table moves one instance pin from its old net to a new one
(``-`` for an open output), as in ECO 2's. The layout stage applies the rows
after its incremental global route has started, so that a net that only
gains pins keeps its wires and gets a new branch. A net that loses a pin is
cut back from it to the nearest junction or remaining pin, a tie net that
loses pins is routed again whole, and a net left with no pin is removed. The
stage stops if a pin is not on the old net that its row names, if a net ends
with two drivers or none, or if any cell was added, removed, resized or
moved.
