Top route on a changed partition
================================

Twice before, a change inside ``ste_track`` left the top's detailed route with
hundreds of router violations over the skew bank
``u_estimator.u_store.g_line[1].u_skew``, although the top's own netlist and
scripts were unchanged. It happened a third time here: the top built on the
recovered partition ended its detailed route with 357 router and 222 antenna
violations. This record compares that top with the one on the release 1.1
partition, names the cause and gives the fix. Every top was built with
``make ste_top-route`` at four or six threads, and judged at global route
first (about 30 s to that stage).

What the partition changes at the top
-------------------------------------

The top's placement does not depend on the partition. The centroid and extent
of every top module (store, dispatcher, scheduler, fusion and the rest) came
out the same to the micron on both partitions. The new partition's timing
view puts its tree 1.351 ns behind its clock pin, against 1.249 ns, so the
top's tree gave each side's hub six balance buffers instead of five and
``clk_axi`` 25 instead of 24. The views' pin timing changes what the repairs
add: in the column's west strip the top on the new partition holds 224
``rebuffer`` cells and 102 hold buffers, against none and 305.

The global route is no worse on the new partition. After repair it had 113
gcell edges over their capacity by 123 tracks, against 143 by 187 on the
release partition, with the same hot spot on both: the west mouth of the
channel between skew bank 0 and boundary bank 1 ((1150 to 1300, 1300 to
1400) um). There the placer packs the scheduler's logic for boundary bank 1,
whose pins face that channel, into the 40 um of rows between the banks' halos.

The detailed route is where the two differ. It starts from 4,200 to 4,700
violations on every top built here, over the banks' west ends on Metal5 and
TopMetal1, which are the only layers that cross a bank. On the release
partition the count fell in every round and reached 0; on the new one it
stalled at 1,804 after five rounds, the router gave up ("the count no longer
falls ... fewer wires over blocks"), and the later calls did not recover. The
top's route was therefore marginal, and any change in the repair's cells could
tip it. The routed top on the new partition carried 60,900 um of signal wire
on Metal5 over the banks, against 45,800 um on the release one.

Two things made the margin small. The top's SRAM macro grid used the
partition's strap pitch (22.68 um), which puts four 2.2 um Metal5 straps over
each 64 um skew bank and takes about 18% of its Metal5 tracks. And the
placement density of 0.55 let the placer pack logic at the channels' mouths
although the column's rows are only about a quarter full.

Trials
------

.. list-table::
   :header-rows: 1

   * - Top flow
     - Partition
     - Global route after repair
     - Detailed route
     - Sign-off setup / hold (ns)
   * - Release 1.1 flow
     - release 1.1
     - 143 edges, 187 tracks
     - clean
     - +0.418 / +0.044
   * - Release 1.1 flow
     - new
     - 113 edges, 123 tracks
     - 357 violations
     - not run
   * - Banks against the column's east side, one strip
     - new
     - 1,593 edges, 2,924 tracks
     - not run
     - not run
   * - Soft blockages over the bank channels
     - new
     - 190 edges, 206 tracks
     - not run
     - not run
   * - Density 0.35
     - new
     - 79 edges, 80 tracks
     - not run
     - not run
   * - Density 0.45
     - new
     - 67 edges, 69 tracks
     - clean
     - +0.242 / +0.069
   * - SRAM straps 45.36 um apart
     - new
     - 144 edges, 161 tracks
     - clean
     - +0.177 / +0.071
   * - SRAM straps 45.36 um apart
     - release 1.1
     - 94 edges, 123 tracks
     - clean
     - not run
   * - Density 0.45 and straps
     - new
     - 112 edges, 115 tracks
     - clean
     - +0.328 / +0.096
   * - Density 0.45 and straps
     - release 1.1
     - 56 edges, 57 tracks
     - clean
     - not run
   * - Density 0.45, straps, SRAM read margin (adopted)
     - new
     - 49 edges, 50 tracks
     - clean
     - +0.378 / +0.070
   * - Density 0.45, straps, SRAM read margin (adopted)
     - release 1.1
     - 49 edges, 50 tracks
     - clean
     - +0.448 / +0.077

Moving the banks against one side of the column, as tried before for the
other side, crowded the single strip. Soft blockages over the channels pushed
the same logic into the strips beside them. Lower density and thinner straps
each let the detailed route close on the new partition, and together on both.

Setup on SRAM reads
-------------------

Every top that routed clean read its worst setup on a boundary bank's read
path (``g_boundary[k].u_macro`` into ``g_read[k].captured``), from +0.177 to
+0.328 ns, against +0.418 ns in release 1.1. On the worst of them the tree
clocked the SRAM 0.46 ns after its capture register, while the repair keeps
only 0.05 ns of setup in hand. The layout now adds 0.30 ns of setup margin to
every path that starts at an SRAM, in a constraint file that the layout alone
reads. A first version put that margin on the capture registers' clock pins as
setup uncertainty. It gave +0.393 ns of setup at sign-off, but it also held
back hold repair on a scan input of one capture register, which then missed
hold by 1.5 ps (``scan_in[72]`` into ``g_read[2].captured[30]``).

The adopted top was built at four threads in the release worktree as well, and
its ``final.def`` and the partition's came out byte for byte the same as the
six- and eight-thread builds. The trial on the release 1.1 partition copied
that partition's recorded build in and rebuilt only the top.

What is still open
------------------

The global route still overflows after repair, at 49 gcell edges by 50
tracks on both partitions (143 by 187 in release 1.1), at the same channel
mouths, so the aim of no overflow is not met and is listed in
``signoff/pending``. The detailed route now closes on both partitions, but
its first round still starts from about 4,600 violations over the banks. The
worst setup path is still one read of boundary bank 3 (+0.378 ns), 10 ps above
the release 1.1 figure less 0.05 ns. The clock tree's placement of the SRAM
clock pins against their capture registers, which sets that path, was not
changed. The whole sign-off of the adopted top is in the release 1.2 record.
