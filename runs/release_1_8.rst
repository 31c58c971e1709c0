Release 1.8 sign-off: the output queue's retimed entry and CI equivalence
=========================================================================

Release 1.8 is release 1.7 with two checks made stronger. The RTL, the
constraints and every layout script are release 1.7's, and so are the
layouts, byte for byte. The figures come from clean checkouts with an empty
build folder and four threads, unless the text names another run.

The output queue's retimed entry
--------------------------------

The sign-off configurations of ``ste_track``, ``ste_track_l8`` and
``ste_track_l8_eco3`` listed ``u_llr_fifo.*`` under ``[[retimed]]``, with the
reason that the queue's last flags are merged with equal registers. The
pattern took in every register of the queue (``entry_data``, ``pack``,
``lag``, ``count``, ``credit``, ``llr_valid`` and the two ``entry_last``
flags, about 200 flops), while the reason and the base partition's route
record (*Partition routing and sign-off*) name only ``llr_last`` and the next
state of ``entry_last[0]`` and ``[1]``. The entry was written for the whole
instance when only those two registers needed it. It now reads
``u_llr_fifo.entry_last*`` at all three levels. The other entries of every
configuration (``[[allow]]``, ``[[inserted]]``, ``[[rebuilt]]``,
``[[mutants.keep]]``, the port budgets and the spare lists) were read
against their reasons, and none is wider.

The ``rtl`` check passes at every partition level with the narrow entry.
None of the queue's registers is among the points that rest on the random
runs (``points.txt``), so each is proved against the RTL. The undecided
points are, as before, the lanes' multiplier products and squares and a few
registers beside them.

.. list-table:: ``rtl`` check with the narrow entry
   :header-rows: 1

   * - Level
     - Run
     - Registers proved
     - Points on random runs
     - Time (s)
   * - ``ste_track``
     - ``--only rtl,equiv`` on e579450, dev build
     - 3,076 of 3,251
     - 175 of 10,388
     - 163
   * - ``ste_track``
     - base grade's release run on 67a41e7
     - 2,984 of 3,251
     - 268 of 10,388
     - 482
   * - ``ste_track_l8``
     - ``--only function,logic`` on 67a41e7, release build
     - 3,103 of 3,446
     - 343 of 10,973
     - 256
   * - ``ste_track_l8_eco3``
     - release run on 67a41e7
     - 3,106 of 3,446
     - 340 of 10,973
     - 619

The share that the proof settles varies between runs of the same netlist:
at ``ste_track`` the release run left 268
points to the random runs (one of them an SRAM address pin,
``u_search_sram``'s ``A_ADDR[3]``), the dev run 175. Both passed, since the
random runs found no difference.

The check's register totals do not move with the entry. On the same build,
``ste_track_l8_eco3`` with release 1.7's configuration (949183c) gave 3,103 of
3,446 registers proved and 343 points on random runs. The three points that
the narrow entry adds to the proved ones are ``g_lane[1].u_lane.square[6]``,
``g_lane[6].u_lane.square[6]`` and ``u_tile_buffer.next_written``. The report
does not say how many of the queue's registers the wide entry took out of
the proof, so that figure is not given here.

Equivalence in CI
-----------------

``make equiv-track`` was fixed to ``build/ste_track`` and the base grade's
partition, and proved its stitched netlist, although the landing check lays
the partition out to GDS (the top's placement reads its views) and places the
top, at both grades. Neither the eight-lane partition nor either top had a
netlist proved in CI. Now ``equiv-track`` takes the grade's build folder,
partition module and hints and proves the partition's routed netlist
(``final.v``), and ``equiv-top`` proves the top's placed netlist
(``6_detail_place.v``, which detailed placement now also writes) with the
grade's partition as a black box. ``make ci`` runs both at the base grade and
``ci-grade`` runs both at the eight-lane grade. The equivalence script takes
the level's role, module and partition module, and ends with a verdict line.

A planted case, ``make equiv-track-case``, proves a copy of the partition's
routed netlist with one gate changed: the first NAND, by instance name, that
feeds a register's D pin becomes a NOR. On the base partition that gate
drives ``u_normalizer.llr[2]``, and the checker gives a counterexample at
``llr_data[10]`` and names that register as the place of the difference
(43 s):

.. code-block:: text

   planted _15093_: sg13g2_nand2_1 -> sg13g2_nor2_1, driving D of \u_normalizer.llr[2]$_DFF_P_
   equivalence of ste_track: different (exit 1)

.. list-table:: Landing check (``.ci/run``, empty ``HOME``)
   :header-rows: 1

   * - Commit
     - Netlists proved
     - Time (min)
   * - 786fd1f (release 1.7)
     - base partition, stitched
     - 13.7
   * - 368c7c3
     - both grades: partition routed, top placed
     - 15.7
   * - 67a41e7
     - both grades, and the planted case
     - 17.9

The runs on 368c7c3 and 67a41e7 shared the machine with sign-off runs. In
the run on 67a41e7 each of the four proofs took 3 to 8 s once its reference
was written, and the planted case 44 s.

Release runs
------------

The release commit is 67a41e7.

* ``make signoff-l8 SIGNOFF_FLAGS=--release`` on a clean checkout of 67a41e7
  (67.9 minutes) passed ``ste_track_l8_eco3`` (32 checks, the record among
  them) and ``ste_top_l8_eco3`` (33), with every own check, every planted
  case and the frame rate (1,048,576 cycles a frame, 114.4 frames/s).
* The base grade's ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  checkout of 67a41e7 (32.3 minutes) passed ``ste_track`` (31 checks, the
  record among them) and ``ste_top_eco1`` (33) with every own check.
* The landing check passed on 67a41e7 in 17.9 minutes.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 619 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_track_l8_eco3: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ste_top_l8_eco3: 33 passed; not applicable: faults
   SIGNOFF PASS ste_track: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ste_top_eco1: 33 passed; not applicable: faults

The layouts were compared with release 1.7's, rebuilt from a clean checkout
of 786fd1f on this machine (``make GRADE=l8`` of both ECO'd levels' GDS, and
the base grade's partition and ECO'd top). The DEFs of release 1.5's
partition and top, release 1.6's ECO'd top and both ECO 3 levels, and the
GDS of both ECO 3 levels, are byte for byte equal, and so are the base
grade's partition and top DEFs, its ECO'd top's DEF and both of its GDS.
The figures of ``runs/signoff.csv`` did not move, so no record run was made.

Open
----

* ``ste_track_l8``, the partition level of releases 1.5 and 1.6, was run
  again with the function and logic groups only (10 checks passed, 4.3
  minutes), not as a whole sign-off: its layout is the start of ECO 3 and
  equal to release 1.7's, and the entry changes only the ``rtl`` check.
* The open items of release 1.7 stand unchanged.
