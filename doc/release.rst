Releases
========

Release 1.8
-----------

Release 1.8 of Meshwork-STE is commit 67a41e7. Its RTL, constraints and
layouts are release 1.7's, byte for byte, and two checks are stronger:

* The ``[[retimed]]`` entry of the partition levels (``ste_track``,
  ``ste_track_l8``, ``ste_track_l8_eco3``) names the output queue's two
  last flags, ``u_llr_fifo.entry_last*``, which synthesis merges with the
  word count, instead of the whole queue. The sign-off's ``rtl`` check then
  proves every other register of the queue against the RTL.
* The landing check proves the last netlist of every level that it lays out
  equal to the grade's RTL, at both grades: the partition's routed netlist
  and the top's placed one (``make equiv-track``, ``make equiv-top``, with
  ``GRADE=l8`` for the eight-lane grade). ``make equiv-track-case`` shows
  that the proof finds one changed gate.

The interface specification states five rules that the block already kept
(unaligned AXI addresses, the result stream's handshake, when ``STATUS`` and
``RESULTS`` show a result, ``clk_rfbus`` stopped, responses around the AXI
reset), and the integration notes give each outline and insertion delay with
its grade.

The release run with the release bars, ``make signoff-l8`` on a clean
checkout of 67a41e7, gave ``SIGNOFF PASS`` at ``ste_track_l8_eco3`` and
``ste_top_l8_eco3`` with every own check, and the base grade's ``make
signoff`` passed ``ste_track`` and ``ste_top_eco1`` with release 1.3's
layouts (run record *Release 1.8 sign-off: the output queue's
retimed entry and CI equivalence*).

Release 1.7
-----------

Release 1.7 of Meshwork-STE is commit 786fd1f, the eight-lane grade with
ECO 3. It is release 1.6 with one more functional change, made in metal alone
at both levels: a kernel whose reference energy ``Er`` lies below 1024 gives
``llr = 0`` at all 64 lags, and ``ID`` reads 0x53544504 (interface
specification, sections Normalization and log-likelihood, Peak search and subsample fit, Strain
and Configuration registers). Ports, clocks, pins, outlines, clock trunks and
every cell and its place at both levels are release 1.6's. The
release is signed off: its record run on 95a24b7 and its release run with
the release bars on 786fd1f, each one ``make signoff-l8`` from a clean
checkout, gave ``SIGNOFF PASS`` at ``ste_track_l8_eco3`` and
``ste_top_l8_eco3``, with the frozen checks against release 1.5's partition
and release 1.6's top, the outline goals and the kernel period passing, and
every one of the project's own checks and the full-frame rate passed in the
same run.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Change
   * - ``ste_track_l8_eco3``
     - ``SIGNOFF PASS``
     - +0.620 / +0.073
     - 3 spare cells used, 10 pins moved; Metal1 to Metal3 and Via1 to Via2
   * - ``ste_top_l8_eco3``
     - ``SIGNOFF PASS``
     - +0.213 / +0.068
     - 2 more spare cells used, 13 pins moved, 2 nets removed; Metal1 to
       Metal3 and Via1 to Via2

On the same commit the base grade's ``make signoff`` passes both of its levels
with release 1.3's layouts and views, and every own check passes with it, so
the base grade stays signed off (run record *Release 1.7 sign-off: ECO 3*).

Changes since 1.6
~~~~~~~~~~~~~~~~~

* ECO 3. The RTL, bench and model of the grade and ECO 2's patches stay as
  they were, and the change is a patch set in ``eco/eco3`` that make applies
  after ECO 2's. Its model writes the expected results to a cases folder of
  its own, ``tests/cases/eco3``, which only ECO 3's levels read, and its
  synthesis by the frozen script is the reference of each level's
  equivalence check.
* The layout change is one scripted stage at each level
  (``flow/eco3/apply.tcl``), on release 1.5's routed partition and on release
  1.6's ECO'd top, each applying a readable connection table
  (``eco/eco3/connections_track.txt``, ``eco/eco3/connections_top.txt``).
  Nets that only gain pins keep their wires, nets that lose a pin are cut
  back from it, touched nets route on Metal2 and Metal3, and untouched nets
  with wires on Metal4 or above near them are held. No cell is added,
  removed, resized or moved.
* The partition is one master placed four times, so the one change serves
  every instance. Its abstract equals release 1.5's but for its source line,
  its Liberty views are written again from the ECO'd layout, and its GDS is
  the one merged into the top's.
* Sign-off. ``make signoff-l8`` signs off ``ste_track_l8_eco3`` and
  ``ste_top_l8_eco3``, whose configurations include the levels' locked
  limits and add the frozen check against each level's start (Via3 and the
  layers above held) and goals of no cell added, removed, resized or moved.
  The top's ``levels`` check reads the ECO'd partition's own run.
* Hand-off views of both levels come from the ECO'd layouts.

Release 1.6
-----------

Release 1.6 of Meshwork-STE is commit b104f56, the eight-lane grade with ECO 2.
It is release 1.5's routed top with one functional change made in metal
alone: ``STATUS[2]`` ``RESULT_STALL``, set in any core cycle in which the
fusion scheduler has a job ready and only the lack of a result credit holds
it, and sticky until the core reset, and ``ID`` 0x53544503 (interface
specification, sections Configuration registers and Result stall). Ports,
clocks, pins, outline, the partition and every cell and its place are release
1.5's. The release is signed off: its record runs on 277270d and b104f56 and
its release run with the release bars on b104f56, each one ``make signoff-l8``
from a clean checkout, gave ``SIGNOFF PASS`` at ``ste_track_l8`` and ``ste_top_l8_eco2``,
with the frozen check against release 1.5's routed top, the outline goals and
the kernel period passing, and every one of the project's own checks and the
full-frame rate passed in the same run.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Change
   * - ``ste_track_l8``
     - ``SIGNOFF PASS``
     - +0.622 / +0.073
     - none, release 1.5's layout
   * - ``ste_top_l8_eco2``
     - ``SIGNOFF PASS``
     - +0.213 / +0.068
     - 16 spare cells used, 47 pins moved, one net renamed; Metal1 to Metal4
       and Via1 to Via3

On the same commit the base grade's ``make signoff`` passes both of its levels
with release 1.3's layouts and views, and every own check passes with it, so
the base grade stays signed off (run record *Release 1.6 sign-off: ECO 2*).

Changes since 1.5
~~~~~~~~~~~~~~~~~

* ECO 2. The RTL, bench and model of the grade stay as they were, and the
  change is a patch set in ``eco/eco2`` that make applies to the grade's copy
  (there is no model change, since the model covers the result stream). Its
  synthesis by the frozen script is the reference of the equivalence check.
* The layout change is one scripted stage on release 1.5's routed top
  (``flow/eco2/apply.tcl``), which applies a readable connection table
  (``eco/eco2/connections.txt``) and routes the 35 nets that it touches, with
  the clock trunks and the nets of the worst setup and hold paths held. It
  adds, removes, resizes and moves no cell. The flop is ``spare_13_sdfrbp_1``,
  whose Q net takes the reference register's name so that equivalence checking
  pairs them, and which keeps its clock and chain place.
* Sign-off. ``make signoff-l8`` signs off ``ste_top_l8_eco2``, whose
  configuration includes the top's locked limits and adds the frozen check
  (ports, clock tree, base layers, pins, pin order and outline against
  release 1.5's routed DEF, with Metal5 and the layers above held) and goals
  of no cell added, removed, resized or moved and at most 70 nets rerouted.
  The list of unused spare cells of the ECO'd top is regenerated and
  compared, and release 1.5's list fails on exactly the 16 used cells.
* Bench. A new run ``result_stall`` and checks of ``STATUS[2]`` in the other
  runs, from the interface specification, with an assertion of the set rule
  on the scheduler's terms.
* Views. The top's hand-off views come from the ECO'd layout. Its LEF is
  unchanged but for its source line, and its Liberty timing moves with the
  extraction of the rerouted nets.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's global route overflows after repair at 65 gcell edges by 71
  tracks, as in release 1.5 (``signoff/pending``, row
  ``l8_top_global_route_overflow``), with a clean detailed route.
* The top's worst setup, +0.213 ns, is 117 ps under release 1.4's, and the
  partition's worst hold, +0.073 ns, 26 ps under, as in release 1.5.
* Spare flops are held from the clock tree stage on, not before, and release
  1.4's blockage layout still misses setup on the released flow.
* The base grade's ``test_mode`` branch driver is not held.
* The bench does not catch a set rule without its ``group_active`` term,
  which the registered ready flags make redundant, and two mutants of the
  changed modules survive within the bars (run record).
* The frozen check's ``layers`` holds what it names, so it names the layers
  above the change, and the changed layers are measured by ``make GRADE=l8
  eco2-changes``.
* Of the 959 spare cells left, groups 13, 23 and 29 have fewer gates for a
  next fix near the scheduler and the register file.

Release 1.5
-----------

Release 1.5 of Meshwork-STE is commit 2963644, the eight-lane grade with its base layers made
ready for metal-only fixes. Function, registers, ports, clocks, outline and
pin positions are release 1.4's. Both levels carry groups of spare cells,
placed where the registers are, on their registers' clocks and on the scan
chains, and the drivers of ``test_mode``'s tree are held against the repairs
after the clock tree stage (specification, section Spare cells). The release
is signed off: its record run on 67dee8e and its release run with the release
bars on 2963644, each one ``make signoff-l8`` from a clean checkout, gave
``SIGNOFF PASS`` at ``ste_track_l8`` and ``ste_top_l8`` with the outline goals and the
kernel period passing, and every one of the project's own checks and the
full-frame rate passed in the same run.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Spares
   * - ``ste_track_l8``
     - ``SIGNOFF PASS``
     - +0.622 / +0.073
     - 38 groups, 570 cells, 9,790.5 um2; utilization 53.6%
   * - ``ste_top_l8``
     - ``SIGNOFF PASS``
     - +0.213 / +0.068
     - 65 groups (2 on ``clk_axi``), 975 cells, 16,746.9 um2

On the same commit the base grade's ``make signoff`` passes both of its levels
with release 1.3's layouts and views, and every own check passes with it, so
the base grade stays signed off (run record *Release 1.5 sign-off*).

Changes since 1.4
~~~~~~~~~~~~~~~~~

* Spare cells. Groups of two scan flops with reset, a mux, two NAND2, two
  NOR2, an XOR2, an A21OI, an O21AI, two inverters, a buffer and their own
  tie cells, placed after global placement by a greedy cover of the
  registers so that every register lies within 150 um of a group's flop on
  its clock. They are fixed and held through every repair, their flops are
  on the chains with ``SE`` on ``scan_en``, and every input is tied. ``make
  GRADE=l8 spare-report`` lists every group, cell and pin, and the list of
  unused cells (``signoff/ste_*_l8.spares.toml``) is compared with the routed
  levels in every sign-off run.
* Held drivers. Every buffer and inverter of ``test_mode``'s tree is held from
  the clock tree stage on, at both levels, since case analysis keeps the
  repairs from seeing its slew. Release 1.4's blockage attempt, which failed
  the electrical check on that net, now passes it.
* Top timing. The new partition views give the top a deeper clock tree,
  which moves the mean clock arrival that the port budgets count from. The
  dispatcher's configuration registers are clocked three balance buffers
  later, hold delay cells on setup-critical paths are made smaller where hold
  keeps 0.15 ns, the layout times the reset input's paths with 0.15 ns more
  setup, and every register on a port path is kept within 0.35 ns of the mean
  after the global route's repairs.
* Checks. The spread check per clock joins ``make checks``, the spare report
  and the planted used cell join ``make signoff-l8``, and the scan chain table
  passes over cells with an open output.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's global route overflows after repair at 65 gcell edges by 71
  tracks (97 in release 1.4, 49 in the base grade; ``signoff/pending``, row
  ``l8_top_global_route_overflow``). The detailed route closes with no
  violation. One more attempt, padding the scheduler's cells, overflowed at
  139 edges.
* The top's worst setup, +0.213 ns, is 117 ps under release 1.4's, for the
  deeper clock tree that the partition's new views bring. The partition's
  worst hold, +0.073 ns, is 26 ps under release 1.4's and under the 0.101 ns
  aim of its hold margins.
* Release 1.4's blockage attempt passes the electrical check with the held
  drivers, and its slack on the flow of ba7370e, but on the released flow it
  misses setup at ``res_ready`` by 0.328 ns. It was not adopted.
* The base grade's ``test_mode`` branch driver (``sg13g2_buf_2``) is not held,
  so that the base grade's layout stays byte for byte. It passes.
* A fix can use the spares in metal alone only for small control changes. A
  datapath change of more than a few bits needs a base-layer revision.

Release 1.4
-----------

Release 1.4 of Meshwork-STE is commit 08e841d, the eight-lane grade: the block
at eight lag lanes, a kernel every 64 cycles and 114 frames/s of 128 x 128
kernels, with release 1.3's function, registers, ports, clocks and resets. The
frozen RTL, testbench and model are unchanged in the repository; the grade is
ECO 1's patches and ``grades/l8/rtl.patch`` (``LANES = 8`` and the partition
named ``ste_track_l8``) applied to a copy. The release is signed off. Its
record run on f33044c and its release run on 08e841d, each one
``make signoff-l8`` from a clean checkout, gave ``SIGNOFF PASS`` at
``ste_track_l8`` and ``ste_top_l8``, with the outline goals and the kernel
period passing, and every one of the project's own checks and the full-frame
rate passed in the same run. The aims that no check measures and that are
still open, the top's global route overflow among them, are listed under known
limits and open items below.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Size
   * - ``ste_track_l8``
     - ``SIGNOFF PASS``
     - +0.623 / +0.099
     - 1,045.92 x 1,047.06 um, 18,940 synthesized cells, utilization 52.2%
   * - ``ste_top_l8``
     - ``SIGNOFF PASS``
     - +0.330 / +0.035
     - 3,261.12 x 2,174.34 um, 10,443 synthesized cells of its own

The figures are those of ``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean
checkout of f33044c with an empty build folder, whose layouts the release
commit rebuilds byte for byte, and ``make signoff-l8 SIGNOFF_FLAGS=--release``
then ran on a clean checkout of the release commit. On the same commit the
base grade's ``make signoff`` passes both of its levels with release 1.3's
layouts and views, and every own check passes with it, so the base grade stays
signed off (run record *Release 1.4 sign-off*).

Changes since 1.3
~~~~~~~~~~~~~~~~~

* Grade. Eight lag lanes in each partition, so the block finishes a kernel
  every 64 cycles against 88. ``make GRADE=l8`` builds any target of the base
  grade for the eight-lane grade in ``build/l8``, and ``make signoff-l8`` is its
  sign-off, with a full-frame rate simulation over back-to-back frames of 128
  lines and 128 kernels (1,048,576 cycles a frame).
* Outline. The partition grows to 1,045.92 x 1,047.06 um and the die to
  3,261.12 x 2,174.34 um (7.09 mm2), derived before placement at 52%
  utilization with the base grade's column (specification, section Sizes of
  the eight-lane grade). The locked limits hold both as die-area goals.
* Layout. The partition's TopMetal1 straps are centred on its wider outline,
  and the top may split a column band's trunk over the load limit. The top's
  floorplan stops when the partition's abstract or the die differs from the
  grade's outline.
* Sign-off. ``signoff/ste_track_l8.toml`` and ``ste_top_l8.toml`` take the
  grade's locked limits and read every partition view from the grade's build
  folder.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's global route overflows after repair at 97 gcell edges by 105
  tracks, against 49 in the base grade (``signoff/pending``, row
  ``l8_top_global_route_overflow``). The detailed route closes with no
  violation. A partial placement blockage over the hot spot reached 32 edges,
  but that layout failed the electrical check, and a fence for the scheduler
  and a span for the north ports did no better.
* The partition's worst hold, +0.099 ns, is 2 ps under the 0.101 ns that its
  hold margins by endpoint class were derived to give in the base grade. The
  grade keeps those margins unchanged on purpose.
* The top's worst hold, ``scan_in[69]`` into a read register at +0.035 ns, is
  half the base grade's +0.070 ns. The band trunk split clocks that register
  later, and that later clock also gives the boundary banks' reads their
  setup margin.
* The strong drivers of ``test_mode``'s long branches at the top can be sized
  down by the repairs after the clock tree, which see a constant net. The
  released top keeps them at ``sg13g2_buf_8``; two of the overflow attempts
  failed the slew limit on it.
* The frame rate is measured on the RTL in the reset configuration, and the
  SRAMs' power rests on their Liberty.
* The base grade's four rows of ``signoff/pending`` stay open as they were in
  release 1.3: ``partition_utilization`` (53.3% against the 53% aim),
  ``top_global_route_overflow`` (49 gcell edges by 50 tracks after repair,
  with a clean detailed route), ``eco1_worst_path`` (+0.37752 ns after ECO 1
  against +0.37826 ns in release 1.2) and ``eco1_flat_hold`` (+0.030 ns after
  ECO 1 against +0.032 ns in release 1.2).

Hand-off views by grade
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Grade
     - Built by
     - Views
   * - Eight-lane (release 1.4)
     - ``make GRADE=l8 views`` in ``build/l8/views``
     - ``ste_top_l8`` and ``ste_track_l8``: GDS, LEF, Liberty at slow, typical
       and fast, netlist, SPEF and SDC; LEF and Liberty committed in
       ``views/l8``
   * - Base (release 1.3)
     - ``make views`` in ``build/views``
     - ``ste_top`` (the ECO'd top) and ``ste_track``, the same kinds; LEF and
       Liberty committed in ``views``

Both grades' views name the cell ``ste_top``, so a chip takes either grade by
the files it reads.

Release 1.3
-----------

Release 1.3 of Meshwork-STE is commit 5f21d57. It is release 1.2 with
functional ECO 1 on the routed top: the register ``SCORE_THRESHOLD`` at 0x018
and the ``LOW_SCORE`` flag in bit 12 of result word 0 (interface
specification, sections Configuration registers and Result stream). The
frozen RTL of commit 10dc533, the testbench and the reference model are
unchanged in the repository, and the change is the patches in ``eco/`` that
make applies to a copy. The partition and every pin are those of release 1.2.
One ``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` at
``ste_track`` and at the ECO'd top (configuration ``ste_top_eco1``), and
every one of the project's own checks passes on the ECO'd hierarchy in the
same run.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Size
   * - ``ste_track``
     - ``SIGNOFF PASS``
     - +0.658 / +0.122
     - unchanged from release 1.2
   * - ``ste_top`` after ECO 1
     - ``SIGNOFF PASS``
     - +0.378 / +0.070
     - 3,158.88 x 2,106.30 um, 10,443 synthesized cells of its own in the
       patched synthesis, 596 cells added and 79 retired on release 1.2's
       routed top, no start cell moved

The figures are those of ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 4c938fe with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` then ran on a clean checkout of the release commit
(run records *ECO 1 on the routed top* and *Release 1.3 sign-off*).

Changes since 1.2
~~~~~~~~~~~~~~~~~

* Function. ``SCORE_THRESHOLD`` (RW, reset 0, ``MINIMUM_SCORE`` in [11:0])
  answers ``OKAY`` at 0x018, a write is used from the next frame on, and a
  result whose peak score is below its frame's threshold carries
  ``LOW_SCORE``. ``ID`` reads 0x53544502. At the reset value the result
  stream is release 1.2's bit for bit.
* ECO flow. ``make eco1-compare`` compares the patched synthesis with the
  routed top by register and cone (20 points changed, 76 registers added, 971
  points of other structure proved equal), and ``make eco1-route`` patches the
  routed top: 331 copied cells, a tie cell for each new register, 9 clock leaf
  buffers, 3 input buffers and repair on the touched nets alone, with every
  start cell locked and the clock trunks kept as they were.
* Sign-off. ``signoff/ste_top_eco1.toml`` takes the top's locked limits, reads
  the ECO's files and adds a frozen table against release 1.2's routed top
  (ports, pins, pin order, outline and placement kept, the 79 retired cells
  excepted) with goals on the cells added, removed and moved and on the nets
  rerouted. Its mutants are drawn from the six modules that the ECO changes.
* Hand-off. The top's GDS, LEF, Liberty, netlist, SPEF and SDC come from the
  ECO'd layout, and the integration notes have an ECO section.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The read of boundary bank 3, the top's worst setup path, has 0.7 ps less
  slack than in release 1.2 (+0.37752 against +0.37826 ns), though no cell or
  wire of it changed: the ECO's new wires and the router's moves of untouched
  signal nets add coupling to its clock nets. It stands in ``signoff/pending``
  with the attempts.
* Flat hold over the ECO'd hierarchy is +0.030 ns against +0.032 ns, on a
  scan input path that the ECO does not touch: the new registers move the
  mean clock arrival that the port budgets count from, and the router's moves
  change the coupling on the path's long net. It stands in ``signoff/pending``.
* The router moves 440 untouched nets to make room for the touched ones
  (1,349 nets rerouted in all, goal 1,635; ``make eco1-rerouted`` names them).
* The overflow of the ECO'd top is judged by a fresh global route of the
  start and of the ECO'd top (163 against 167 gcell edges); the flow's own
  figure, 49 edges after repair, cannot be taken on a routed database.
* The release 1.2 rows of ``signoff/pending`` (partition utilization, top
  global route overflow) still stand.
* Release 1.2 builds from its own checkout, or on this one with ``make signoff
  FINAL_ste_top=build/ste_top SIGNOFF_ste_top=ste_top``, where the committed
  views are those of release 1.3.

Release 1.2
-----------

Release 1.2 of Meshwork-STE is commit eb7542e. It holds the frozen RTL of
commit 10dc533 and the testbench of release 1.1, both unchanged, with the
partition's area and hold recovery and a top that routes on either partition.
One ``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` at both
levels, and every one of the project's own checks passes in the same run.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Size
   * - ``ste_track``
     - ``SIGNOFF PASS``
     - +0.658 / +0.122
     - 995.04 x 1,013.04 um, 16,755 synthesized and 19,946 placed cells,
       365,785 um2 of cells
   * - ``ste_top``
     - ``SIGNOFF PASS``
     - +0.378 / +0.070
     - 3,158.88 x 2,106.30 um, 10,172 synthesized and 18,683 placed cells of
       its own

The figures are those of ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of be76fc1, whose layouts the release commit rebuilds byte for byte,
and ``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean checkout of
the release commit (run record *Release 1.2 sign-off*).

Changes since 1.1
~~~~~~~~~~~~~~~~~

* Partition hold buffers. The scan chains run through each clock gate's
  flops in turn, the tree's gated branches are balanced against each other at
  the fast corner after the tree is built, the hold repair keeps a margin by
  endpoint class derived from the sign-off's reading (specification, section
  Hold margins), and it pads only ends under their margin. Hold buffers fell
  from 1,320 to 384 and the sign-off's hold rose from +0.101 to +0.122 ns (run
  record *Partition recovery*).
* Partition area. The SRAMs' constant inputs share tie cells, 102 for 451
  pins. With the hold buffers, the placed cell area fell from 376,610 to
  365,785 um2 and the utilization from 54.9% to 53.3%.
* Top route. The top's Metal5 straps over its SRAMs are twice as far apart,
  its placement density is 0.45, and the layout keeps 0.30 ns more setup on
  paths from the SRAMs. The top now routes clean on the new partition and on
  the release 1.1 one, and its global route overflow after repair fell from
  143 to 49 gcell edges (run record *Top route on a changed partition*).
* Reports. ``make signoff`` writes the power of both levels by cell group in
  ``func`` and in ``shift`` at 25 MHz, and new targets report area by what the
  layout adds, the clock tree by branch, and hold at every endpoint as the flow
  and the sign-off read it.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's utilization is 53.3%, over the 53% aim of this release
  (``signoff/pending``, row ``partition_utilization``).
* The top's global route still overflows after repair at 49 gcell edges by 50
  tracks (``signoff/pending``, row ``top_global_route_overflow``). Its
  detailed route starts from about 4,600 violations over the banks and
  closes.
* The partition's SRAM clock pins are left out of the branch balancing and
  lie 0.49 ns before the registers' mean at the slow corner.
* The top's worst setup path is a read of boundary bank 3, set by where the
  tree clocks that SRAM against its capture registers.
* The shift power figures rest on random scan data and leave out the top's
  nets driven by the partitions; in ``shift`` the top's SRAMs are enabled
  about 62% of the time as the scan data propagates to their enables.
* The limits of release 1.1 on the kernel period, the views' latest
  clock-to-output arcs and the checks' extraction and Liberty still hold.

Release 1.1
-----------

Release 1.1 of Meshwork-STE is commit 54eba88. It holds the frozen RTL of
commit 10dc533 with six lag lanes, the layouts of both levels as the flow
builds them from that commit, the hand-off views and these notes. The block
is signed off as a whole: one ``make signoff`` from a clean checkout gives
``SIGNOFF PASS`` at both levels, and every one of the project's own checks
passes in the same run. ``make signoff`` rebuilds and judges the release in
about 45 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Size
   * - ``ste_track``
     - ``SIGNOFF PASS``
     - +0.576 / +0.101
     - 995.04 x 1,013.04 um, 16,755 synthesized and 21,296 placed cells
   * - ``ste_top``
     - ``SIGNOFF PASS``
     - +0.418 / +0.044
     - 3,158.88 x 2,106.30 um, 10,172 synthesized and 19,169 placed cells of
       its own

The figures are those of ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of 36aa0c5, whose layouts the release commit rebuilds byte for
byte, and ``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean
checkout of 54eba88. Both runs are recorded in *Release 1.1 sign-off* and in
the table of runs.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* Clock trunks. Via4 is kept out of a 0.68 um strip along every macro edge,
  so no trunk drops to Metal4 where its double width can't keep double
  spacing. The trees are built from ``sg13g2_buf_4`` and larger, with
  ``sg13g2_buf_2`` only at the sink clusters, since both its pins are trunk
  pins two tracks apart. The top's balance buffers keep two empty sites on
  each side, each stack side of the top has an inner and an outer band
  buffer, and tree nets over 0.2 pF are split. The detailed route takes the
  trunks first, and the trunk redraw also mends pins that the router joined
  below the trunk layers. The trunk report went from 2 faults to none at the
  top and stays clean in the partition (run record *Clock trunks: clean at both levels*).
* Port hold. The top's detailed route repairs hold at its input ports in
  ``shift`` and at its output ports in ``func`` against the earlier of the
  top's and the flat mean clock arrival: two delay cells on the reset ports
  and 99 on outputs. Flat hold in ``shift`` at fast went from -0.021 ns to
  +0.040 ns, and in ``func`` at fast from +0.029 to +0.040 ns (run record
  *Hold at the reset ports in shift, flat and at the top*).
* Hand-off views. Each corner's Liberty view is written on the sign-off's
  extraction of that corner, with the long-life derates carried in its arcs
  and a 5 ps guard, so the chip needs no derate of its own on the block's
  cell. ``make views-arcs`` compares every port of both levels, scan ports
  included, at slow and fast, and finds none optimistic; ``make signoff``
  runs it (run record *Hand-off views and the top's timing view against flat timing*).
* The layout tool's option for routing some nets first sits behind a layout
  hook in ``tools/``, and the stages list the scripts that they source.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kernel period is 88 cycles at six lanes, 83 frames/s of 128 x 128
  kernels, against 64 cycles at the planned eight lanes (specification,
  section Size).
* The partition still carries about 1,400 hold buffers. The reduction to 335
  of the 1.0 notes is not in this release.
* The partition's hold fell from +0.117 to +0.101 ns with the tree change. A
  tree with ``sg13g2_buf_2`` back in the partition restored it, but the top
  did not route on that partition (388 router violations).
* The top's global route has more overflow than in 1.0 (143 gcell edges over
  by 187 tracks after repair, against 131 by 150), west of the northern skew
  bank by the corridor. The detailed route is clean.
* ``rf_in_ready`` keeps +0.210 ns of hold in the flow's reading (flat hold
  passes), because its setup has no room for a delay cell.
* The latest clock-to-output arcs of the views are pessimistic by up to
  143 ps (``scan_out[65]`` at slow), from one derate factor on whole paths.
  The views are not compared at the typical corner, in ``shift``, or at
  ``test_mode`` and the clock ports.
* The project's flat and clock-slew checks scale resistance and capacitance
  by 11% at slow and fast, while the sign-off scales capacitance only, by
  12%. The sign-off reads the layout platform's copy of the standard-cell
  Liberty (revision 0.1.3) and the flow and the project's checks the kit's
  (0.1.4), in which early and late clock delays lie further apart.
* Figures for the SRAMs rest on the kit's Liberty and LEF views of the
  macros.

Release 1.0
-----------

Release 1.0 of Meshwork-STE is commit d797ebe. It holds the frozen RTL of
commit 10dc533 with six lag lanes, the layouts of both levels as the flow
builds them from that commit, the hand-off views, and these notes. ``make
signoff`` rebuilds and judges the whole release from a clean checkout in
about 45 minutes, and ``make views`` writes the hand-off views (see the
integration notes, section Hand-off views).

Sign-off state
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup / hold WNS (ns)
     - Size
   * - ``ste_track``
     - ``SIGNOFF PASS``
     - +0.532 / +0.117
     - 995.04 x 1,013.04 um, 16,755 synthesized cells
   * - ``ste_top``
     - ``SIGNOFF PASS``
     - +0.300 / +0.037
     - 3,158.88 x 2,106.30 um, 10,172 synthesized cells of its own

The figures are those of the recorded run on 8ed244e, whose layouts the
release commit rebuilds byte for byte. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of d797ebe then passed both levels under the release
bars, with every main figure within the record's tolerance. The run records
are *Release sign-off* and the table of runs.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain (16 partition, 80 top)
     - pass
   * - Four-state run, no unknown control output after reset
     - pass, RTL and netlist
   * - Clock slew at every tree pin, both levels, three corners, two modes
     - pass
   * - TopMetal2 spacing beside wide lines
     - pass
   * - Partition utilization and channels
     - pass, 54.8%, no plain channel over 60 um
   * - Static drop across the hierarchy, per rail
     - pass, at most 1.93 mV of 36 mV
   * - Trunk report, partition
     - pass, no fault in 189 trunk nets
   * - Trunk report, top
     - fails, 2 faults in 313 trunk nets (0.22 um and 0.84 um)
   * - Flat timing of both levels
     - fails hold in shift at fast by up to 21 ps at two reset-port endpoints;
       func at both corners and shift at slow pass

Because two own checks still miss, the block is not signed off as a whole,
although the sign-off command passes at both levels.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kernel period is 88 cycles at six lanes, 83 frames/s of 128 x 128
  kernels, against 64 cycles at the planned eight lanes (specification,
  section Size).
* The Liberty views carry no long-life derate on their delay arcs, and the
  chip must derate the block's cell as a late clock path. So derated, the
  top's view is 52 ps optimistic on the setup time of ``scan_en`` at slow,
  and the partition's views, written on nominal RC, up to 46 ps on hold at an
  input.
* The partition carries about 1,400 hold buffers. A flow that grouped each
  chain by clock gate and kept the larger hold margin only at the SRAMs cut
  them to 335, but the top did not route on that partition, so it is not in
  this release.
* The sign-off's own static drop feeds each partition over all its TopMetal1
  pins, and the project's drop check feeds it only where the top's TopMetal2
  straps cross them.
* Figures for the SRAMs rest on the kit's Liberty and LEF views of the
  macros.
