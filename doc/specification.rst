Meshwork-STE specification
==========================

Meshwork-STE measures tissue displacement and strain from a pair of RF frames,
one taken before and one after the probe compresses the tissue. Every kernel of
32 samples on an A-line of the pre-compression frame is correlated with the
post-compression frame at 64 lags, on its own line and on the lines to its left
and right. Each lag's correlation becomes an 8-bit log-likelihood, the
likelihoods of a kernel are added to weighted ones of its four neighbours, and
the best lag with a parabolic subsample fit gives the axial displacement. A
least-squares slope of the displacement along the line gives the strain. The
block runs at 120 MHz on IHP SG13G2 and is closed under the long-life set-up.

Everything seen at the ports and registers, and the arithmetic from samples to
result words, is fixed in the interface specification. This document explains
how the block is built to meet it.

Levels and units
----------------

The block is built at two levels. The partition ``ste_track`` tracks one A-line.
It is hardened once and placed four times, as ``u_track0`` to ``u_track3``. The
top level ``ste_top`` holds the four copies and every unit that needs more than
one line.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``ste_track``
     - Tile buffer
     - Two 512x64 SRAMs used as circular buffers, one for the reference line
       and one for the three search lines
   * - ``ste_track``
     - Lag lanes (``LANES``, L of them)
     - One cross product and one search energy a cycle each, accumulated over
       the 32 samples of a kernel
   * - ``ste_track``
     - Normalizer
     - Normalized correlation and 8-bit log-likelihood of one lag a cycle
   * - ``ste_top``
     - RF input and dispatcher
     - Counts the DMA beats and writes each into the tile buffers that use it
   * - ``ste_top``
     - Volume store
     - Four 512x64 boundary banks and four 64x64 skew banks
   * - ``ste_top``
     - Fusion
     - Weighted sum of a kernel's log-likelihoods and its neighbours'
   * - ``ste_top``
     - Peak search
     - Best lag and parabolic subsample fit, with one small divider
   * - ``ste_top``
     - Strain
     - Least-squares slope over the last eight kernels of a line
   * - ``ste_top``
     - Results, AXI4-Lite registers, pass-through bus
     - Result stream, configuration and status, and the two register stages of
       the 130-bit RF bus

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers: ``ste_sram_512x64`` and ``ste_sram_64x64`` (the kit's
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
sixteen in all, BIST inputs tied inactive and ``A_DLY`` tied high),
``ste_clock_gate`` and ``ste_reset_sync``. No data crosses between
asynchronous clocks, so the block needs no data synchronizer.

Lines, groups and throughput
----------------------------

The four partitions work on four adjacent lines at a time, which we call a
group. Partition i of group g tracks line 4g + i. Its reference is
pre-compression line 4g + i and its search lines are post-compression lines
4g + i - 1, 4g + i and 4g + i + 1, so a group uses six post lines and most post
lines are written into three tile buffers. The lag table is in the interface
specification, section Correlation: 32 axial lags on the centre line and 16 on
each side line.

A lane works on one lag at a time and takes one sample of the kernel a cycle, so
one lag takes 32 cycles. A pass is the set of L consecutive lags that the lanes
handle together, and a kernel takes ceil(64/L) passes, or 4T = 32 ceil(64/L)
cycles in a partition. The partitions run a quarter of that apart, so the block
finishes one kernel every T = 8 ceil(64/L) cycles, the rate that the interface
specification states.

.. list-table:: Lane count and throughput at 120 MHz
   :header-rows: 1

   * - Lanes L
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Passes a kernel
     - 11
     - 10
     - 8
     - 8
     - 7
   * - Partition kernel time 4T (cycles)
     - 352
     - 320
     - 256
     - 256
     - 224
   * - Block kernel period T (cycles)
     - 88
     - 80
     - 64
     - 64
     - 56
   * - Frames/s of 128 x 128 kernels
     - 83
     - 92
     - 114
     - 114
     - 131

When L does not divide 16 (L = 6, 7, 9 and 10), some passes hold lags of two
search lines. At L = 10, for example, pass 3 holds centre lags +14 and +15 and
left lags -8 to -1. Fixed lane taps on one sample window cannot serve both, and
running such a pass twice would make 7 passes into 8 and miss T. The lane feed
therefore has two search windows. Each lane selects one of them for the whole
pass, and a straddling pass loads both. The pass schedule for every L is printed
by the reference model (``--schedule``).

The DMA sends the frame in steps of 16 samples, 40 beats a step, in the order of
the interface specification, section DMA stream order. A partition takes 16 of
them a step: four reference words and four words of each search line. Every
line carries K + 3 steps for its K kernels, because kernel k reads steps k to
k + 3 of its search lines. The input runs at 40 beats a partition kernel time in
steady state, 16% of its capacity at L = 8, and ``rf_in_ready`` falls when the
tile buffers are full.

A group or frame change must not stall the lanes. Kernel 0 of the next group
needs four steps of its lines before it starts, and these stream into the
circular buffers while the last kernels of the current group run. The lanes
move from kernel K - 1 of one line straight to kernel 0 of the next.

The testbench prints ``FIGURE kernel_cycles N``, the mean number of core cycles
per kernel result of the whole block over whole frames, group and frame changes
included. It must be at most 8 ceil(64/L), which is 64 at the planned L = 8 and 88 at
the chosen L = 6 (section Size).

Memory slots
------------

Every SRAM is single-port and takes one access a cycle. The tables below are
written by a script kept with this document, from its own tables of accesses,
which the back end will replace with its measured slot plan. The generator stops
with an error if a bank would take more than T accesses in a period.

Tile buffer
~~~~~~~~~~~

In each partition kernel time the reference SRAM takes one step of the reference
line (4 writes) and the next kernel's 32 reference samples (8 reads, in the last
pass, each word after the lanes have used the word it replaces). The search
SRAM takes one step of each search line (12 writes) and, for every pass, the
words that cover its 32 + L - 1 samples. At the worst alignment that is
ceil((32 + L - 1 + 3) / 4) words a window, and twice that for a straddling
pass. The window of pass p + 1 is loaded during pass p, and the first pass of
the next kernel during the last pass of this one.

Across a group, K + 3 steps are written in K kernel times, at most 11 steps in 8
(K = 8). The figures in brackets count two steps in one kernel time, which is
more than any K needs. Writes take whatever slots the reads leave, and the
dispatcher waits on ``rf_wr_ready`` for the rest.

Our figures are lower than the first estimate of the architecture plan (254 of
352 slots at L = 6, 166 of 224 at L = 10). That estimate loaded both windows
with 11 words in every pass. Here a pass loads only its own window, both only
when it straddles, and at L = 6 the 37 samples of a window fit in 10 words at
any alignment. The search SRAM's busiest pass loads 22 words in 32 cycles,
which leaves at least 10 slots a pass for writes.

Volume store
~~~~~~~~~~~~

Each partition sends a kernel's 64 log-likelihoods as eight 64-bit words. The
volume store keeps them for the fusion in eight banks:

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Contents
   * - ``S0`` to ``S3``
     - 64x64
     - Skew bank of line i, the last eight vectors that partition i sent,
       slot = arrival count mod 8
   * - ``B0``, ``B1``
     - 512x64
     - Line 2 of the group, kernel k in ``B0`` when k is even and ``B1`` when
       it is odd
   * - ``B2``, ``B3``
     - 512x64
     - Line 3 of the group, kernels alternating as above

The skew banks absorb the stagger between the partitions. A fused kernel needs
its own vector and the ones before and after it, so a bank of eight vectors
allows an offset of at most five kernels between lines. ``llr_ready`` of a
partition is taken from the oldest vector in its skew bank that is still
needed, never from a count.

Line 3 of a group is the left neighbour of the next group's line 0, and it is
fused only when that line arrives. By then its skew bank has been overwritten,
so lines 2 and 3 are also written into the boundary banks, which hold 128
kernels of each. The first group of a frame reads no boundary bank and gives
line 0 no left neighbour. The last group of a frame writes no boundary bank and
fuses its line 3 at once from the skew banks, with no right neighbour, so every
frame flushes itself. Lines of two frames are never fused together.

Fusing kernel k of a line reads five vectors of eight words: its own, kernels
k - 1 and k + 1 of the same line, and kernel k of the lines to either side. A
missing neighbour is not read and has weight 0. The fusion reads one word a
cycle and adds the five words of one lag group before it moves to the next, so
a kernel takes 40 cycles. Peak search and strain take a kernel's 64 fused
scores in the same 40 cycles.

Two ordering rules keep the old data alive:

* a word is read before a new vector is written to its address, and
* a vector is written only when every kernel that reads the one it replaces has
  been fused. ``llr_ready`` falls until then.

The second rule matters for line 3. Kernel k of the new line 3 replaces kernel k
of the previous group's line 3 in ``B2``/``B3``, but that old vector is still the
axial neighbour of kernel k + 1 of that old line, which can be fused only when
the new group's line 0 reaches kernel k + 1. Partition 3 therefore hands
over each vector about a period later than its stagger would allow. The model
lets a finished vector wait in the partition's output buffer for the 32 cycles
of the next kernel's first pass, and a longer wait stalls the lanes. The wait
stalls partition 3 once, at the first group change after reset, and line 3 then
runs that much later for good. The rate table below shows the stall.

Fusion rate
~~~~~~~~~~~

In steady state one kernel is fused every period: lines 0 to 2 of the current
group and line 3 of the previous group. In the last group of a frame line 3 is
also fused at once, so five kernels are fused in every four periods, one every
0.8T. That is 44.8 cycles at L = 10, the tightest case. The rule is therefore
that fusion, peak search and strain must sustain one kernel every 40 cycles or
better, whatever L is. A unit built for one kernel a period keeps up in steady
state, but it falls behind by one kernel every four periods in the last group,
and the skew banks fill and stop the lanes (last two columns of the rate
table). The frame ends then add up, so ``kernel_cycles`` exceeds T.

Slot tables
~~~~~~~~~~~

The tile-buffer table counts the slots of one partition kernel time. The
volume-store tables come from a cycle model of the four partitions, the eight
banks and the fusion, run over three back-to-back frames (G = 2 and K = 128,
then G = 1 and K = 8, then G = 3 and K = 32), so that first, middle, last and
single groups and both kinds of change appear. Fusion reads take their bank
first and vector writes take the cycles left free, so no bank is accessed
twice in a cycle. A period counts as a group change or a frame change when it
holds accesses of two groups or two frames, with line 3 of a group counted in
the next group's time. Each row gives the most accesses that any period of its
class makes to each bank, against T. The rate table gives the mean interval
between fused kernels, the lanes' stall cycles and the longest wait of a ready
kernel (mostly at frame changes, where the next frame waits for the last
kernels of the previous one), first with 40-cycle fusion and then with fusion
at one kernel a period. These figures come from the model, not from the RTL.

.. include:: slot_tables.inc.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - Three times the 40 MHz RF sample rate
   * - ``clk_axi``
     - 16.667 ns (60 MHz)
     - ``clk_core`` divided by two outside the block, rising edges aligned at
       the ports, described as a generated clock on the ``clk_axi`` port
   * - ``clk_rfbus``
     - 12.5 ns (80 MHz)
     - Asynchronous to both

Transfers between ``clk_core`` and ``clk_axi`` are synchronous and timed. The
``clk_axi`` edge may lie up to 100 ps before or after the ``clk_core`` edge at
the ports, at every corner. We add this skew to the inter-clock uncertainty in
both directions, so a core-to-AXI path carries the capturing clock's own
uncertainty plus 0.1 ns, for setup and for hold. No data crosses to or from
``clk_rfbus``.

Every domain has its own active-low reset (``rst_core_n``, ``axi_aresetn``,
``rst_rfbus_n``), sampled by an ``ste_reset_sync`` of two flops in its own
clock. No register in the block has an asynchronous clear or set. Every
register resets through its D input, so a reset is asserted and released only
at an edge of its own clock. The effect of one domain's reset on registers of
the other synchronous domain is then an ordinary timed path, seen by static
timing and by the crossing check. With an asynchronous clear, ``axi_aresetn``
falling just before a ``clk_core`` edge would change AXI registers inside the
setup window of the core flops that sample them, and no check would see it.

The clocks must run while a reset is asserted. Each partition re-times the core
reset once more through its own ``ste_reset_sync``. The configuration that a
running frame uses is copied into the core domain when the frame starts, so an
AXI reset alone leaves the frame undisturbed. What each reset clears, its
minimum length and the behaviour of the ports during reset are given in the
interface specification, section Clocks and resets.

Test modes
~~~~~~~~~~

The block has two modes, ``func`` and ``shift``. In ``func`` the chip holds
``test_mode`` and ``scan_en`` low. In ``shift`` the tester holds ``test_mode``
high and runs every clock port at 40 ns (25 MHz), all three in phase, with
``clk_axi`` driven directly rather than divided. There is no at-speed test, so
the capture cycle also runs at 40 ns. The tester drops ``scan_en`` for one
capture edge between two shifts, and sign-off leaves it free in ``shift``.
Every reset synchronizer, in the partitions too, is bypassed after its flops by
``test_mode``, so that each reset tree follows its port.

.. list-table:: What the test controls must meet
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Paths timed
   * - ``func``
     - 0, held by the chip
     - 0, held by the chip
     - Functional paths only
   * - ``shift``
     - 1, held by the tester
     - Driven by the tester 10 ns (a quarter of the period) after the clock
       edge, and due at each partition's pin 20 ns after it
     - Shift paths (a flop's output to the next scan input), capture paths and
       ``scan_en`` into every scan flop and clock gate, each in one 40 ns cycle

In ``shift`` the clocks are related, so the paths from ``scan_en`` into the
``clk_rfbus`` bus stages are timed like the rest and need no exception. In
``func`` no path joins ``clk_rfbus`` to the other two clocks.

The layout flow and synthesis read the constraints without a sign-off mode.
They hold ``test_mode`` low and leave ``scan_en`` free at the functional
periods, so that hold repair sees the shift paths and the ``scan_en`` tree is
buffered to the tighter period. The flow times both test controls against
``clk_core`` and ``clk_rfbus``, and at those periods ``clk_rfbus`` is unrelated
to the other two, so the paths across are bounded by one period of the
capturing clock with clock latency ignored and have no hold check. These
settings are the flow's own and are read by no sign-off mode. They are kept
as the layouts were closed on them, since the synthesized top changes with
them (see the run record of the test controls). Flat timing through the
partitions' own clock trees reads the bound from ``clk_rfbus`` up to 0.89 ns
short, which does not matter, because ``shift`` leaves those paths 30 ns.

Floorplan
---------

The die is a rectangle 1.5 wide to 1 tall. The top's own logic and SRAMs take a
column down the middle, and the partitions stand in two rows, two on each side,
with their pins on the edge that faces the column. The pass-through bus runs
west to east in the channel between the two rows.

.. code-block:: text

   north: clk_core clk_axi rst_core_n axi_aresetn rf_in_* axi_*
   +-----------+--+------------------------+--+-----------+
   | u_track0  |  | AXI registers          |  | u_track1  |
   | R0        |  | boundary banks B0, B1  |  | MY        |
   |           |  | skew banks S0, S1      |  |           |
   |      pins>|  | dispatcher, fusion     |  |<pins      |
   +-----------+  | bus stages             |  +-----------+
   rfbus_in ==== channel ==================== channel ==== rfbus_out
   +-----------+  | peak search, strain    |  +-----------+
   |      pins>|  | skew banks S2, S3      |  |<pins      |
   |           |  | boundary banks B2, B3  |  |           |
   | u_track2  |  | results                |  | u_track3  |
   | MX        |  |                        |  | R180      |
   +-----------+--+------------------------+--+-----------+
   south: res_* scan_* test_mode

The orientations bring every partition's pins near the die centre, where the
dispatcher, the skew banks and the fusion sit. The bus crosses the column there
too, in a horizontal corridor of its own at mid-height that holds both stages.
The partitions' log-likelihood streams enter above and below the corridor. The
skew banks lie next to the corridor (R0 above, MX below) with their pins toward
the fusion, and the boundary banks lie further out because only the fusion
uses them. The RF input runs down the column once and fans out to the four
partitions near the centre. Below TopMetal1 the column's vertical tracks are
in the strip of about 200 um beside its SRAMs, which carries the RF input,
configuration, results and the ``clk_core`` trunk. The top is globally routed
with the corridor in place before detailed routing starts.

Inside a partition the reference SRAM lies along the north edge (R0, pins
facing south) and the search SRAM along the south edge (MX, pins facing north),
both flush with the outer side. The lanes and normalizer fill the middle, and a
strip about 200 um wide beside the SRAMs carries the control logic and the
pins on the inner edge. Pins on that edge use Metal3 and Metal5, and
``clk_core`` is on Metal5. The SRAMs block Metal1 to Metal4, so wires over them
use Metal5 and, at the top, TopMetal1.

Sizes
~~~~~

The sizes below are first sizes, derived from the planned cell counts and the
kit's mean cell area. They will be recomputed from the measured cell area at
RTL freeze, and the partition floorplan script computes the outline from the
synthesized netlist in the same way.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Mean cell area
     - Mean of the 84 cells in the kit's slow Liberty
     - 20.78 um2
   * - Partition cell area
     - 16,000 cells x 20.78 um2
     - 332,500 um2
   * - Partition placement area
     - 332,500 um2 at 52% utilization
     - 639,400 um2
   * - SRAMs with halo
     - 2 x (784.48 + 10.08) x (191.34 + 10.08) um
     - 320,100 um2
   * - Partition width
     - 784.48 um SRAM + 10.08 um halo + 200.16 um strip, on the 0.48 um grid
     - 995.04 um
   * - Partition height
     - (639,400 + 320,100) / 995.04 = 964.3 um, rounded up to 256 rows of
       3.78 um, plus one row north and south
     - 975.24 um
   * - Channel between the rows
     - 142 horizontal tracks of 0.42 um, room for the 130 bus bits on one layer
     - 59.64 um
   * - Gap between partition and column
     - Within the 60 um limit for plain channels
     - about 30 um
   * - Die height
     - 2 x 1.0 mm + 59.64 um
     - about 2.06 mm
   * - Die width
     - 1.5 x die height
     - about 3.09 mm (6.4 mm2)
   * - Column width
     - 3.09 - 2 x 1.0 - 2 x 0.03 mm; the column needs 784.48 + 2 x 10.08 +
       200 um = 1,005 um for an SRAM, its halo and the routing strip
     - about 1.03 mm

The die allows 1.0 mm for each partition, about 25 um more than the outline
above, as margin for the cell area of the first synthesis. The column holds
four 512x64 and four 64x64 SRAMs, 1,023 um of macro height or 1,184 um with
halos, out of 2.06 mm. The rest, about 0.8 mm2 with the corridor taken out,
holds the top's 13,000 cells (about 270,000 um2).

Sizes at RTL freeze
~~~~~~~~~~~~~~~~~~~

At RTL freeze the outlines were recomputed from the measured cell area of the
synthesized netlists (six lanes), as the floorplan scripts do on every run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition cell area
     - Synthesized cells with every flop at its scan flop's size, times 1.06
       for placement repair
     - 355,546 um2
   * - Partition placement area
     - 355,546 um2 at 52% utilization
     - 683,742 um2
   * - SRAMs with keep-outs inside the core
     - 2 x (784.48 + 10.08) x (191.34 + 10.08 - 3.78) um, the SRAMs
       overhanging the core by the margin row
     - 314,074 um2
   * - Partition width
     - 784.48 + 10.08 + 200.16 um on the 0.48 um grid
     - 995.04 um
   * - Partition height
     - (683,742 + 314,074) / 995.04 = 1,002.80 um, rounded up to 266 rows
       (1,005.48 um), plus one margin row north and south
     - 1,013.04 um
   * - Height of the rows
     - 2 x 1,013.04 + 59.64 + 2 x 10.08 um edge margin
     - 2,105.88 um
   * - Die width
     - 1.5 x 2,105.88 um on the 0.48 um grid, more than the 3,035.20 um that
       the partitions and the narrowest column need
     - 3,158.88 um
   * - Die height
     - 3,158.88 / 1.5 on the 0.42 um grid
     - 2,106.30 um (6.65 mm2)
   * - Column
     - What the partitions leave, 30.24 um from each partition
     - 1,088.16 um

The die is 4% larger than the first estimate because the partition carries
more cell area than 16,000 cells of mean size. The routed partition came out
at 54.5% by the same definition of utilization, because hold repair added
about 1,300 buffers (:doc:`../runs/ste_track_route`).

A partition's outline is a whole number of rows (3.78 um) and of Metal2 tracks
(0.48 um), and every partition origin lies on the 0.48 x 0.42 um track grid, so
that mirrored copies keep their pins on the top's tracks. Channels wider than
60 um must not be left plain.

Sizes of the eight-lane grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-lane grade (section Eight-lane speed grade) keeps the base grade's
column and widens the partition's logic strip instead. The first synthesis of
both levels by the release's synthesis script (``make GRADE=l8 synth``) gave
these counts, against the base grade's in brackets (its top as ECO 1 patches it):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Synthesized area
     - Area with scan flops
   * - ``ste_track_l8``
     - 18,940 (16,755)
     - 3,446 (3,251)
     - 62 (59)
     - 317,724 um2 (288,150)
     - 367,831 um2 (335,421)
   * - ``ste_top``
     - 10,443 (10,443)
     - 2,834 (2,834)
     - 40 (40)
     - 209,973 um2 (209,973)
     - not used for the outline

The top's netlist is release 1.3's, bar the partition's name. A partition's 16
chains of at most 250 flops hold 4,000 flops, so its 3,446 fit and the
partition's pins and the top's scan ports stay as they are.

The outline follows the method of section Sizes at RTL freeze with one change:
the routed base partition carried 1.09 times its synthesized area with scan
flops (clock balance, hold and fanout buffers), not 1.06, so the eight-lane
outline uses 1.09. The strip then widens until the die closes at 1.5 wide to 1
tall with a column of at least release 1.3's 1,088.16 um, the same 30.24 um
gaps and the 59.64 um channel, and the height follows from the area in whole
rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition cell area
     - 367,831 um2 with scan flops, times 1.09
     - 400,936 um2
   * - Partition placement area
     - 400,936 um2 at 52% utilization
     - 771,031 um2
   * - SRAMs with keep-outs inside the core
     - As in the base grade
     - 314,074 um2
   * - Logic strip
     - The widest strip on the 0.48 um grid whose die leaves a column of at
       least 1,088.16 um (251.52 um leaves 1,087.68 um)
     - 251.04 um
   * - Partition width
     - 784.48 + 10.08 + 251.04 um on the 0.48 um grid
     - 1,045.92 um
   * - Partition height
     - (771,031 + 314,074) / 1,045.92 = 1,037.48 um, rounded up to 275 rows
       (1,039.50 um), plus one margin row north and south
     - 1,047.06 um
   * - Height of the rows
     - 2 x 1,047.06 + 59.64 + 2 x 10.08 um edge margin
     - 2,173.92 um
   * - Die width
     - 1.5 x 2,173.92 um on the 0.48 um grid
     - 3,261.12 um
   * - Die height
     - 3,261.12 / 1.5 on the 0.42 um grid
     - 2,174.34 um (7.09 mm2)
   * - Column
     - 3,261.12 - 2 x (10.08 + 1,045.92 + 30.24) um
     - 1,088.64 um

The partition grows from 995.04 x 1,013.04 um (1.008 mm2) to 1,045.92 x
1,047.06 um (1.095 mm2), and the die from 6.65 to 7.09 mm2. Growing the
partition in height alone, with the 200.16 um strip, would have given a
partition of 995.04 x 1,099.98 um and a die of 3,420.00 x 2,280.18 um
(7.80 mm2) with a 1,349.28 um column, 261 um wider than the top needs. The
outline is smaller than the first estimate of about 1,058 x 1,055 um because
the measured area with scan flops, 367,831 um2, is below the 378,600 um2 that
the estimate assumed.

The grade's floorplan settings fix both outlines. The partition's floorplan
recomputes the outline from the netlist on every run and stops if it differs,
the top's floorplan stops if the partition abstract or the die differs, and
the floorplan check compares the placed outlines with the fixed ones.

Power
-----

A partition has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
supply pins, and TopMetal1 straps, which are its supply pins. An SRAM's
``VDDARRAY!`` pin covers only a band of the macro (18.9 um tall on the 64x64, at
the far side from the pin edge and moved by mirroring), so a Metal5 strap is
placed inside that band for every instance in its own orientation. Partition
signals stay on Metal1 to Metal5.

The top has Metal1 rails in the column, Metal5 straps over its SRAMs, TopMetal1
straps outside the partitions, and TopMetal2 straps across the whole die that
join the partitions' TopMetal1 pins. The top's signals cross its SRAMs on Metal5
and TopMetal1 only, and at the partition's strap pitch (22.68 um) four 2.2 um
Metal5 straps over each 64x64 skew bank took about 18% of its Metal5 tracks.
The top's SRAM straps are therefore 45.36 um apart, one or two for each supply
band of a bank. TopMetal2 carries power only. Where a
TopMetal2 line is wider than 5 um and runs beside another for more than 50 um,
the two are kept at least 5 um apart, in straps and rings alike. The top is fed
at both ends of every TopMetal2 strap, on the east and west die edges, as the
chip's ring will feed it.

The static drop limit of 3% (36 mV at 1.2 V) per rail is shared between the
levels, because their drops add: 1.0% (12 mV) inside a partition and 2.0%
(24 mV) at the top. The drops are computed at the workload's power, the top's
with its feeds at the strap ends and each partition copy's with feeds only
where the top's TopMetal2 straps cross its TopMetal1 pins, in that copy's own
orientation. The SRAMs' ``VDDARRAY!`` pins are on VDD and are held to the same
limit. Decap cells are placed before detailed routing or not at
all, because the kit's decap cells can break Metal1 spacing.

Clocks in the layout
--------------------

Clock trunks run on Metal4 and Metal5 only, at twice the minimum width and
spacing. Any clock net that drives a clock buffer, a clock inverter or a
partition's clock pin is a trunk net, whatever else it drives. Clock tree
synthesis puts clock gates, flops and SRAM clock pins behind leaf buffers of
their own, so no trunk net drives a sink, and leaf nets use the default rule.
The trunk report counts a net that drives both a trunk load and a sink as a
fault, as it does any trunk wire on another layer or below double width.
Stacked vias down to a cell pin are not segments.

Trunk wires keep their full width beside macros because no trunk drops from
Metal5 to Metal4 close to a macro's edge. In the kit's technology LEF, Metal4
is 0.20 um wide with 0.21 um spacing, or 0.24 um for wires of 0.39 um and more
over a parallel run of 1 um, and Via4 is a 0.19 um cut with 0.05 um enclosure
at its ends. A trunk wire on Metal4 is 0.40 um wide, so its double spacing is
2 x 0.24 = 0.48 um, and its centre line must lie at least 0.48 + 0.20 =
0.68 um from a macro's Metal4 obstruction. The Via4 pad of a drop is 0.29 um
long and reaches 0.145 um from the cut's centre, which is within the wire's
half width, so the wire sets the distance. The flow therefore blocks Via4 in a
strip 0.68 um wide outside every macro edge (the SRAMs at both levels and the
partitions at the top) once the clock tree is built. Clock cells stay further
out anyway, because the rows are cut 10.08 um around every macro.

Both pins of a buffer inside the tree are trunk pins, each reached by a
straight stack of vias up to Metal4. In ``sg13g2_buf_2`` the two pins lie two
tracks apart, too close for two double-width stacks, so the tree is built from
``sg13g2_buf_4`` and larger, and ``sg13g2_buf_2`` only drives sink clusters.
The top's balance buffers, which form chains, keep two empty sites on each
side so that no two of them abut.

The ``clk_core`` trunk runs from its port down the column to the die centre on
Metal4 and branches on Metal5 to the four partition clock pins and the column's
bands. The top's tree allows for the partition's own insertion delay from its
Liberty view, so that partition and top registers meet in flat timing.
``clk_axi`` has a small tree in the north band, balanced to ``clk_core`` at the
registers that exchange data. ``clk_rfbus`` runs on Metal5 along the west
channel to the bus stages. Clock nets are held to 0.5 ns of slew and signal nets
to 1.0 ns, and the tree is built to meet the clock limit at the slow corner.

Inside the partition the tree builder balances each clock gate's subtree on
its own, and on the release 1.1 layout the mean arrivals of the 60 branches
(59 gates and the ungated flops) lay 0.48 ns apart at the slow corner and
0.20 ns at the fast one. After the tree is built, the flow measures each
branch's mean arrival at the fast corner, where hold binds, and takes the
latest as the aim. Every clock net whose branches below it all lie at least
0.035 ns before the aim, while its parent's do not, gets one ``sg13g2_buf_4``
after its driver, round by round. A delay that many branches share thus
costs one buffer high in the tree. The SRAMs' clock pins are left as they are,
since their inputs need the larger hold margin. The slow-to-fast ratio of the
branches' arrivals is 2.36 to 2.41 on every branch, so a tree balanced at the
fast corner is balanced at the slow one too.

Every register group with an enable is behind ``ste_clock_gate``
(``sg13g2_slgcp_1``, test enable from ``scan_en`` or ``test_mode``). Synthesis
may infer more gates, but only ``sg13g2_slgcp_1``, never ``sg13g2_lgcp_1``, and
the scan step connects the test enable of every inferred gate. A gate whose test
enable is tied off would stop its flops' shift clock whenever its scan-loaded
enable reads 0.

Scan
----

The design is full scan. A chain holds at most 250 flops, all on one clock, and
no chain ends on the first stage of a synchronizer. Reset synchronizer flops may
sit on chains only because their outputs are bypassed in ``shift``. Each
partition has 16 chains on its own ``scan_in`` and ``scan_out`` ports, declared
in its RTL, and the top has 16 more, 80 port pairs in all (interface
specification, section Ports). Sixteen chains of 250 flops hold 4,000 flops, the
most a partition or the top level can have. Flops are swapped for scan flops
after the floorplan and chains are stitched by location after a first global
placement.

Timing budgets
--------------

The long-life set-up is generated by a script from the installed kit at build
time and applied at both levels. Setup is timed at 1.08 V and 125 C with 5% OCV
and a further 5% late aging derate on cell delays, 10% on late cell delays in
all. Hold is timed at both corners with a further 3% late derate on capture
clock paths. Setup uncertainty is 3% of each period and hold uncertainty
50 ps. Where the kit's own limits are tighter, the script takes them.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - How it is met
   * - Lane accumulate
     - 8.333 ns less 3% = 8.08 ns, cells derated by 10%
     - Multiply (and square) and accumulate in separate stages, the loop is a
       30-bit adder and its clear
   * - SRAM read
     - Slow-corner access plus derate
     - Outputs registered next to the macro
   * - Dispatcher to partition, partition to skew bank
     - One cycle over about 1 mm
     - A register at each end of every top-level hop
   * - Pass-through in
     - 12.5 - 0.375 - 6.25 = 5.875 ns over about 1.1 mm
     - Stage 1 at the corridor's west end
   * - Pass-through out
     - 12.5 - 0.375 - 5.6 = 6.525 ns over about 1.1 mm
     - Stage 2 at the corridor's east end
   * - Core to AXI
     - 8.333 ns between aligned edges, less uncertainty and port skew
     - Trees balanced at the exchanging registers

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty in, must be no worse than -0.42 ns (5% of the core period) before
routing starts.

Hold margins
~~~~~~~~~~~~

The partition's hold repair keeps a margin by endpoint class, so that the
sign-off reads at least 0.101 ns of hold, the release 1.1 figure. The flow
times hold on its own extraction with the kit's Liberty, and the sign-off on
its own extraction with the platform's copy. ``make
ste_track-hold-correlation`` times every endpoint both ways at the fast
corner. The ends that decide a margin are those the repair leaves near it
(flow hold within 0.03 ns of the margin), and the table gives the most that the
sign-off reads below the flow at those ends on two routed layouts. A class's
margin is 0.101 ns plus the larger of the two, rounded up to 5 ps.

.. list-table:: Sign-off hold below the flow's at the deciding ends, fast corner
   :header-rows: 1

   * - Endpoint class
     - Margin 0.105 ns everywhere
     - Margins below
     - Margin
   * - Flop data input
     - 0.032
     - -0.001
     - 0.135
   * - Flop scan input
     - 0.016
     - 0.009
     - 0.135 (shares the flops' clock pin)
   * - Flop, path from an input port
     - -0.022
     - 0.018
     - 0.135 (shares the flops' clock pin)
   * - SRAM input
     - 0.026
     - -0.008
     - 0.130
   * - Output port
     - 0.007
     - no end within 0.03 ns
     - 0.110

The repair itself aims at 0.110 ns everywhere. A layout-only constraint file
raises the hold uncertainty on the flops' and SRAMs' clock pins by the rest of
their class's margin, and the views are written without it. The repair pads
only the ends under their margin. By default it also keeps slack in hand past
the margin at ends that meet it, which took 542 buffers for 4 ends under the
margin on one routed layout.

Size
----

The lane count L (6 to 10, planned 8) sets the partition's size. A lane is a
12 x 12 multiplier, a squarer and two accumulators, because the kit has no
full-adder cell. The first synthesis counted the cells of the partition for
every L, and L is set to the value that brings a partition nearest 16,000
cells. That is L = 6.

.. list-table:: Partition cells at the first synthesis (commit c858d82, slow-corner mapping)
   :header-rows: 1

   * - Lanes L
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Cells
     - 16,669
     - 17,954
     - 18,816
     - 20,608
     - 21,940

A lane came to 1,222 cells. At L = 6 the block finishes one kernel every 88
cycles, or 83 frames/s of 128 x 128 kernels, which lies inside the accepted
range of 6 to 10 lanes. The throughput limit follows as 8 ceil(64/6) = 88
cycles, and the testbench's workload run checks that figure. The RTL also runs
the workload at L = 8 and L = 10 (``make bench-lanes``).

The normalizer takes one lag every second cycle, so a pass of up to ten lags is
finished in 20 of its 32 cycles. This halves its divider and multipliers.

The top is estimated at 13,000 cells: about 260 flops of the bus, the AXI
registers, the dispatcher, the fusion, peak search with its divider, strain and
the bank controllers. The first synthesis of the top's own logic gave 9,677
logic cells and 2,758 flops.

Score threshold (release 1.3)
-----------------------------

Release 1.3 lets the host mark weak peaks. The host writes a
``MINIMUM_SCORE`` into ``SCORE_THRESHOLD``, and a result whose peak score
``F[b]`` is below the value that its frame started with carries ``LOW_SCORE``
in bit 12 of word 0 (interface specification, sections Result stream and
Configuration registers). The change was made as ECO 1 on the routed top of
release 1.2. The partition ``ste_track`` is not changed at all, and no port
of either level changes.

The threshold takes the path that ``FRAME`` and ``WEIGHTS`` already take
from the AXI registers to the estimator, and then travels with each job to
the result:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - What release 1.3 adds
     - Flops
   * - AXI registers
     - ``clk_axi``
     - ``MINIMUM_SCORE`` in the register file, behind the existing register
       clock gate, whose enable now also takes a write of
       ``SCORE_THRESHOLD``. The decode maps word addresses 0x000 to 0x018.
       The write data held for a write whose data arrives before its address
       grows from ``wdata[4:0]`` to ``wdata[7:0]``, because byte 0 of the
       threshold has eight bits. Byte 1 needs bits [11:8], which the held
       ``wdata[14:8]`` already covers.
     - 3 + 12
   * - Dispatcher
     - ``clk_core``
     - A copy taken with ``G``, ``K`` and the weights when the frame's first
       beat is accepted, cleared by the core reset
     - 12
   * - Estimator, frame descriptor queue
     - ``clk_core``
     - The threshold in bits [27:16] of both entries, 28 bits an entry
       instead of 16
     - 24
   * - Fusion scheduler
     - ``clk_core``
     - The head descriptor's threshold, copied into the job fields when a job
       starts
     - 12
   * - Peak search
     - ``clk_core``
     - The job's threshold, taken with its line, kernel, kind and
       ``FRAME_END`` at the kernel's first word
     - 12
   * - Estimator, result register
     - ``clk_core``
     - ``F[b]`` below the threshold, registered with the result's other
       fields as ``LOW_SCORE``
     - 1

That is 76 flops in all, 15 on ``clk_axi`` and 61 on ``clk_core``.

The threshold cannot simply be read from the head of the descriptor queue
when the result is formed. The scheduler pops the frame's descriptor once the
last group's jobs are done, while the frame's last kernels are still in the
peak search, and the job fields change when the next job starts, while the
peak search is still scanning the previous kernel. We therefore copy the
threshold at each of these hand-overs, as ``FRAME_END`` is copied, and each
result is compared with its own frame's threshold even after the next
frame's descriptor has reached the head of the queue.

The path from the register into the dispatcher is a ``clk_axi`` to
``clk_core`` path like those of ``FRAME`` and ``WEIGHTS``, timed as
synchronous. The compare is a 12-bit unsigned compare of two registers.

The RTL in the repository stays as in release 1.2, so that the release 1.2
layouts can still be rebuilt, and the change is kept as patches that the build
applies to a copy. In the layout the new cells go into free sites near their
loads with every cell of release 1.2 locked in place. A new flop is clocked
from the nearest leaf net of its clock gate's tree that lies within the
clustering diameter of 100 um and has fewer than eight sinks, the tree's
cluster size. Otherwise it gets a new leaf buffer of the nearest leaf's cell,
driven from that leaf buffer's own input net. It joins the scan chain of the
nearest flop on its clock, just ahead of that flop, as long as the chain stays
at 250 flops or fewer. The nets that the change touches are rerouted on
Metal2 and Metal3, below the clock trunks, and the trunks keep their wiring.
The integration notes, section ECO 1 (release 1.3), give the build commands
and how release 1.2 is rebuilt.

Eight-lane speed grade
----------------------

The block as released runs six lag lanes and delivers a kernel every 88
cycles, 83 frames/s of 128 x 128 kernels. The eight-lane grade is a derivative
for the faster product: L = 8, a kernel every 64 cycles, 114 frames/s at
120 MHz. Its function is release 1.3's bit for bit, ECO 1 included, with the
same register map, ``ID`` value, result stream and top-level pins, so a host
cannot tell the grades apart through the registers. The six-lane block stays
the base grade, and ``make signoff`` keeps building release 1.3's layouts.

The grade's partition module is ``ste_track_l8`` and its top keeps the name
``ste_top``. The new partition name keeps a six-lane view from ever linking
into the eight-lane top. The sign-off levels are ``ste_track_l8`` and
``ste_top_l8``. Clocks, modes, port prefixes and constraints are the base
grade's.

The grade's RTL is a copy of the frozen RTL with ECO 1's patch and a patch of
its own, which sets ``LANES = 8``, renames the partition module and changes
the top's four instances to match. The build applies both to a copy in the
grade's build folder (``make GRADE=l8``), and every view of the partition that
the grade's top reads comes from that folder. At eight lanes no pass straddles
two search lines, so the second search window is left out by its parameter,
and the normalizer takes eight lag pairs a pass, one every second cycle, in 16
of the pass's 32 cycles.

The partitions' log-likelihood streams reach the top 88/64 times as often. The
slot tables above already cover L = 8: a boundary bank is busy in at most 18
of the 64 cycles of a kernel period, and the fusion's reads stay within 0.8 T.
The testbench's kernel figure is rounded to a whole cycle over short frames,
so the grade's 114 frames/s is measured apart from it, over back-to-back full
frames of 128 lines and 128 kernels at the ``FRAME`` reset value: at most
1,052,631 cycles a frame at 120 MHz (``make GRADE=l8 frame-rate``).

The paths that grow are the normalizer's lag selection (eight pairs), the lane
feed's window row (eight taps) and the reference sample's broadcast to eight
multipliers, each registered at both ends. A lane's accumulate loop is the
same at any lane count. The pass-through bus is about 100 um longer. Lane
power grows by 8/6, and the normalizer, the partitions' streams and the top's
fusion, peak search and strain run 88/64 times as often.

Spare cells
-----------

From release 1.5 on, both levels of the eight-lane grade carry groups of spare
cells in their base layers, so that a later fix can be made in metal alone.
Such a fix keeps every base layer as released, and the sign-off's frozen check
with ``keep = ["base_layers"]`` holds every cell, fill included, in its
released place. The spares give the fix the registers and gates it needs close
to the logic it changes. The base grade gets no spares.

Spare group
~~~~~~~~~~~

Every group holds the same cells, each one row (3.78 um) tall:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Width (um)
     - Row
   * - ``sg13g2_sdfrbp_1``, scan flop with reset
     - 2
     - 18.24
     - lower
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - upper
   * - ``sg13g2_nand2_1``
     - 2
     - 1.92
     - upper
   * - ``sg13g2_nor2_1``
     - 2
     - 1.92
     - upper
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84
     - upper
   * - ``sg13g2_a21oi_1``
     - 1
     - 2.40
     - upper
   * - ``sg13g2_o21ai_1``
     - 1
     - 2.40
     - upper
   * - ``sg13g2_inv_1``
     - 2
     - 1.44
     - upper
   * - ``sg13g2_buf_4``
     - 1
     - 3.84
     - upper
   * - ``sg13g2_tielo``
     - 1
     - 1.92
     - upper
   * - ``sg13g2_tiehi``
     - 1
     - 1.92
     - upper

A group takes 257.6 um2 and is placed as a block of two rows, the flops in the
lower row and the gates and ties in the upper one. Two neighbouring groups are
enough for a qualified enable, a changed reset value, a sticky status bit or a
2-bit counter. A sticky status bit, for example, uses one flop, the
``sg13g2_o21ai_1`` and an inverter. The gate takes the event and the flop's
output on its OR inputs and the synchronized active-low reset on its third
input, and the inverter turns its output into the flop's D, so the bit sets on
the event and clears on reset. A datapath change of more than a few bits needs
a base-layer revision.

Spare cells are named ``spare_<group>_<cell>_<index>``, so
``spare_07_sdfrbp_0`` is the first flop of group 7, and a group's tie nets are
``spare_<group>_lo`` and ``spare_<group>_hi``. The spares appear in the netlist
views and in LVS like every other cell.

Clocks, scan and ties
~~~~~~~~~~~~~~~~~~~~~

A group's flops are sinks of the clock of the registers around it. That is
``clk_core`` in the partition and in most of the top, and ``clk_axi`` for the
groups that serve the register file. The pass-through bus's two stages on
``clk_rfbus`` get no spares. A fix wires only data and reset into the spares,
never a clock, because a clock edit in metal would touch the double-width
trunks on Metal4 and Metal5 (section Clocks in the layout) and put the 0.5 ns
clock slew limit at risk. The clock therefore has to be the right one from the start.
An AXI output registered on a ``clk_core`` flop may be launched at the core
edge halfway through the ``clk_axi`` cycle, which leaves
16.667 - 7.5 - 0.5 - 8.333 = 0.33 ns against a slow-corner clock-to-output of
about 0.51 ns derated.

Spare flops are on their level's scan chains, stitched by location like every
other flop, with their scan enable (pin ``SCE``) on ``scan_en``. Only D (tied
low) and ``RESET_B`` (tied high, so inactive) are tied. A fix rewires D, and a
changed reset value is made in the logic ahead of D, because every register of
the block resets through its D input (section Clocks, resets and modes) and
``RESET_B`` stays on the tie-high net. The chains stay within 250 flops. The
partition's chains hold 220 to 221 flops with the spares, against 216 before.

Each group has its own ``sg13g2_tielo`` and ``sg13g2_tiehi``. Every spare gate
input is tied to one of their nets, alternating between the two, so every
gate output is a constant, and the outputs are left open. The flops' tied pins
use the same nets. The tie nets are kept whole, and no repair buffers them.

Number and placement
~~~~~~~~~~~~~~~~~~~~

A level gets as many groups as the stricter of two rules asks for. The groups
must add up to at least 1% of the level's standard-cell area, and every
register of the level's logic must lie within 150 um of a group's flop on the
register's own clock, measured Manhattan between cell centres. The spread rule holds
clock by clock and leaves out the pass-through stages.

We place the groups after global placement. A greedy cover of the placed
registers, clock by clock, gives the group centres, and each group then goes
onto the nearest legal sites clear of fixed cells, hard blockages and cut rows
(the macro halos). The groups are fixed instances before detailed placement
starts.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups for 1% of the area
     - Groups placed
   * - ``ste_track_l8``
     - 15
     - 38, set by the spread rule
   * - ``ste_top_l8``
     - 10
     - 65, set by the spread rule (63 on ``clk_core``, 2 on ``clk_axi``)

Held cells and drivers
~~~~~~~~~~~~~~~~~~~~~~

Spare cells are held (``dont_touch``) and no repair changes them. The gates
and ties are held from placement on, and the flops from the end of the clock
tree stage, since the tree builder must connect their clock pins.

Case analysis holds ``test_mode`` in every reading of the flow, so the repairs
see no slew on its nets. The clock tree stage gives the long branches of
``test_mode``'s tree strong drivers, and from that stage on every buffer and
inverter of the tree is held at both eight-lane levels, so that a later repair
cannot size those drivers down. Two of release 1.4's overflow attempts failed
the electrical check in this way, at 1.115 and 1.391 ns against the 1.0 ns
limit.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix takes the cells of the groups nearest to the logic it changes. It
reroutes on the signal layers, and the base layers and every cell's placement
stay as released. Its equivalence checking maps each new register onto the
spare instance it is built on, for example a new status bit onto
``spare_07_sdfrbp_0``. The fix regenerates the spare report and the list of unused
cells, so a cell that it uses drops out of the list and is checked like any
other.

Sign-off
~~~~~~~~

An unused spare needs no exception in the sign-off. Its gate outputs are open,
so the structure check finds no constant output on them, equivalence checking
proves every point with the spare flops in (in functional mode they feed only
the next scan input), and their tied pins are constants rather than
unconstrained endpoints. The sign-off rejects an exception that matches no
finding, so none is written. What the sign-off compares instead is the list of
unused spare cells, generated from the spare report and committed beside the
level's configuration: its rebuilt check regenerates the list from the routed
level in every run, and a fix that uses a cell without regenerating the list
fails there. Once a fix uses a cell, that cell is checked like any other.

The spares cost area and a little power. In the partition the utilization
rose from 52.2% to 53.6% (run record of release 1.5), within the band of
52% +- 3%, and the spares draw leakage and clock-pin power only.

ECO 2: result-stall flag (release 1.6)
--------------------------------------

Release 1.6 is release 1.5's eight-lane top with one functional change, made
in metal alone on its routed database. A host that sees fewer than 114
frames/s cannot tell from the registers whether the DMA, the block or the
display side set the pace. ECO 2 adds ``STATUS[2]`` ``RESULT_STALL`` for the
display side's share and moves ``ID`` to 0x53544503. No port, clock,
partition or base layer changes, and the base grade and release 1.5 build as
they were. The interface specification gives the flag's rule at the
registers and at the ports.

Function and RTL
~~~~~~~~~~~~~~~~

The fusion scheduler starts a job when a group is active, no job is running
or the running one is in its last cycle, a kind of job is ready, and one of
the two result credits is free. A credit is held from a job's start until its
result has left on ``res_data``, so only the display side can hold both for
long. The flag is set at the end of every ``clk_core`` cycle in which all the
start terms hold except the credit, and it stays set until the core reset.
A single cycle of ``res_ready`` low, which the result queue absorbs, costs no
throughput and does not set it.

In RTL the flag is one register in ``ste_fusion_scheduler``, reset
synchronously with the scheduler. The estimator and the top carry it to the
register file, whose read multiplexer puts it into bit 2 of ``STATUS``, and
``ID`` becomes 0x53544503. The change is a patch set of its own, applied to
the eight-lane copy after ECO 1's and the grade's patches, and the patched
RTL's synthesis by the frozen script is the reference of the ECO's
equivalence check. The reference model is unchanged, because it models the
result stream and not the registers.

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

The new logic is four small functions. Each is built from nets that the
routed netlist already has, found by simulating the netlist's logic against
the term (``flow/eco2/terms.py``), and from register outputs where synthesis
had merged the term into larger gates.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Nets read
   * - Job held only by the credits: group active, a kind ready, no job
       running or in its last cycle, and ``outstanding[1]`` set
     - Group 13: ``a21oi_0``, ``nand2_0``, ``inv_0``, ``nor2_0``
     - ``_01123_`` and ``_01124_`` (no kind ready), ``net3270`` (group not
       active), ``_01121_`` (no job running or the last cycle),
       ``outstanding[1]``
   * - Flag's next state, ``D = reset_n & (Q | stall)``
     - Group 13: ``o21ai_0``, ``inv_1``, flop ``sdfrbp_1``
     - the flag itself and ``_01472_``, a copy of the synchronized core reset
   * - ``STATUS[2]`` in the read data: ``axi_rdata[2]``'s old D net, or the
       flag with address 0x010
     - Group 13: ``buf_0`` for the 950 um run north. Group 29: ``nor2_0``,
       ``nand2_0``, ``nand2_1``, ``inv_0``, ``o21ai_0``
     - ``net4445`` (address mapped), ``_06141_``, ``_06132_`` and ``_01378_``
       (address bits 4, 3 and 2), ``net7384`` (the old D net)
   * - ``ID[0]`` in the read data: ``axi_rdata[0]``'s old D net, or address
       0x000
     - Group 23: ``nor2_0``, ``a21oi_0``, ``inv_0``
     - ``_06130_`` (address not mapped), ``_06141_``, group 29's
       ``eco2_index_even_low``, ``net7295`` (the old D net)

The D pins of ``axi_rdata[2]`` and ``axi_rdata[0]`` move from their old nets,
which hold-repair delay cells drive, to the outputs of the new logic, so the
old cones stay as they were and their delay cells keep padding the address
paths. The spare flop keeps its clock, scan input, scan enable and chain
place, and ``RESET_B`` stays on its tie, since the design's resets are
synchronous. Only D moves. Its Q net, which also feeds the next flop's scan
input, is renamed ``u_estimator.u_scheduler.result_stall``, the reference
register's output net, because equivalence checking pairs registers by their
output nets' names. The spare report and the chain table follow the rename.

In all, 16 spare cells of three groups are used and 959 of 975 stay unused.
The connection table in ``eco/eco2/connections.txt`` lists every moved pin
(47 rows) and the rename.

Choice of spares
~~~~~~~~~~~~~~~~

The candidate report (``make GRADE=l8 eco2-candidates``) reads release 1.5's
routed top and ranks the groups by distance from the cells whose logic each
part joins, with each spare flop's clock arrival against its clock's mean and
the gate outputs that have no access. An output has no access when the
router's pin access finds no point on it, or when every Metal2 track over it
is blocked by a net that the ECO holds. The report also gives the slack
through each net to be tapped, as the layout flow reads it.

Group 13 is the nearest to the scheduler's start logic (56 um) and every
output has access. Its flop ``sdfrbp_1`` is 25 ps after the ``clk_core``
mean, and the flag is no port register, since its set term comes from
registers alone. Group 29 is the nearest to the read data registers (39 um),
but its ``a21oi_0`` output lies under the Metal2 of a held hold-path net
(``net6329``), which stopped the first route of the ECO with no access point.
The ``ID`` term therefore uses group 23, 85 um away, whose outputs all have
access. The reset copy ``_01472_`` is the nearest one (95 um) that is routed
on Metal1 to Metal3 alone and that only buffers and inverters separate from
the core reset's own gate. Nearer nets that simulation matched to the reset
are the reset gated by a rare event (a group's counters all complete), and
equivalence checking rejected two of them, so the term finder reports the
head of each net's buffer chain and a reset copy must share the reset's. Every
tapped net has at least 1.18 ns of setup slack, and the new logic on the read
data registers' D pins only adds delay to paths that their hold pads already
pad.

Layout
~~~~~~

The ECO is one scripted stage (``flow/eco2/apply.tcl``) on release 1.5's
routed top, which make rebuilds byte for byte. It applies the table, removes
the wires of the 35 touched nets and routes them again with the global and
detailed router, on Metal2 and Metal3. The clock trunks and the nets of the 20
worst setup and hold paths are held as fixed metal, and the router may move
other nets near the touched ones. The stage checks that no cell was added,
removed, resized or moved and that the chains keep their flops and order,
extracts, and writes DEF, GDS and netlist. The run record gives the nets
rerouted and moved and the layers changed.

ECO 3: reference-energy floor (release 1.7)
-------------------------------------------

Release 1.7 is release 1.6 with one more functional change, made in metal
alone at both levels of the eight-lane grade. In the partition, a kernel whose
reference window holds too little energy contributes no log-likelihood. At
the top, ``ID`` becomes 0x53544504 so that a host can tell the releases
apart. No port, clock, register, pipeline stage or base layer changes at
either level, and releases 1.6 and earlier build as they were. The interface
specification gives the floor and the results it leads to (sections
Normalization and log-likelihood, Peak search and subsample fit, and Strain).

In an anechoic or shadowed region the reference window holds little beyond
the receive chain's noise, so its normalized correlation with any search
window is noise as well. Without a floor such a kernel's vector still has a
random peak of up to 255. The peak wins the kernel's own peak search and
enters the fused vectors of its four neighbours with the weights ``wa`` and
``wl``, and the result cannot be told from a good one at the host. With the
floor the kernel's own vector is 0, its result comes from its neighbours
alone, and it no longer pulls theirs.

Function and RTL
~~~~~~~~~~~~~~~~

A kernel whose reference energy ``Er`` is below 1024 gives ``p = 0``, and so
``llr = 0``, at all 64 lags. That is an RMS under about 5.7 LSB of the 12-bit
sample, about 51 dB under full scale. Because ``er`` is at least 16384
whenever ``h > 0``, the test is ``er < 1024``, which reads only the top five
bits of ``er``. A kernel with a zero vector fuses like any other, and the
fusion, peak search and strain are unchanged.

The normalizer already has a zero flag (``zero1``), which forces ``p = 0``
when ``c <= 0`` or when ``er`` or ``es`` is 0. The flag is loaded in the
stage that holds the lag's copy of ``er`` (``scaled0``), and the floor is one
more term of it, ``below_floor = scaled0[14:10] == 0``. At the top the
change is the ``ID`` constant. ECO 3 is a patch set of its own in
``eco/eco3``, covering the RTL, the model and the bench, applied after ECO
2's. The patched RTL's synthesis by the frozen script is the reference of
each level's equivalence check.

The patched model's expected results go into a cases folder of ECO 3's own,
``tests/cases/eco3``, with its own check, and only ECO 3's levels read it.
The folders that the base grade, ECO 1 and release 1.6 read stay as they
are. A floor of 4096 would have changed 17 of the quiet frame's 64 results,
whose kernels reach down to an ``Er`` of 2,624 (design review, finding D32).
At 1024 the earlier cases
come out of the patched generator byte for byte as before, and the new cases
``floor``, ``shadow`` and ``silent`` differ from release 1.6's model in 163
of ECO 3's 1,788 results (``make GRADE=l8 eco3-model-diff``). A single folder
could still not serve both models, because the new cases' results belong to
ECO 3's model alone.

The floor is a constant. Pins and their order are frozen at both levels, so
no port can be added or given a new use, and a programmable floor needs a
base-layer revision.

The floor's cost
~~~~~~~~~~~~~~~~

A weak but coherent echo below the floor loses its own vector too, and its
result then comes from its neighbours alone. This is why the floor is set
low, at 1024.

Where a kernel and all four of its neighbours are below the floor, its fused
vector is all 0, and its result has a peak score of 0 and measures no
displacement (interface specification, section Peak search and subsample
fit). That is the normal result inside any shadow three lines wide and three
kernels deep. ``STRAIN_VALID`` depends only on ``k``, so it is still set on
the strains whose eight-kernel window holds such a result, although those
strains carry no meaning. The interface specification states both, and the
integration notes tell the host to discard those strains and to set
``MINIMUM_SCORE`` to at least 1, which gives such results ``LOW_SCORE``.
Clearing ``STRAIN_VALID`` in logic is left to a base-layer revision.

Mapping onto spare cells
~~~~~~~~~~~~~~~~~~~~~~~~

In the partition the floor term is built in group 23, a ``clk_core`` group
44.4 um from the normalizer's zero-flag logic, from nets that the routed
partition already has.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Nets read
   * - ``er[11]`` and ``er[10]`` both clear (``eco3_er_bits_11_10_clear``)
     - Group 23: ``nor2_0``
     - ``u_normalizer.scaled0[10]``, ``u_normalizer.scaled0[11]``
   * - ``er == 0`` (``eco3_er_zero``)
     - Group 23: ``inv_0``
     - ``_15574_`` (``er`` not zero)
   * - ``er`` at or above the floor (``eco3_er_above_floor``), the
       complement of ``er < 1024`` or ``er == 0``
     - Group 23: ``a21oi_0``
     - ``_15573_`` (``er[14:12]`` clear) on ``A1``, the NOR2 on ``A2``,
       ``er == 0`` on ``B1``
   * - Zero flag with the floor
     - None. Input ``C`` of the flag's last gate ``_30991_`` (NAND4) moves
       from ``_15574_`` to ``eco3_er_above_floor``
     - ``eco3_er_above_floor``

Since ``er == 0`` implies ``er < 1024``, the new term is the complement of
``er < 1024`` alone, and it still covers the test of ``er == 0`` that the
input carried before. The plan had the
flag register's D pin move onto the new gate's output. The term enters one
input of the flag's last gate instead, and the D pin does not move, because
the flag's D net ``_15575_`` is routed on Metal3 and Metal4, so a cut in it
would change Metal4 and Via3, while ``_15574_`` has Metal2 and Metal3 only.
Three spare cells and no flop are used, and 567 of the partition's 570 spare
cells stay unused.

At the top, bits [2:0] of ``ID`` go from 011 to 100 in the read data cones of
``axi_rdata[2:0]``, beside ECO 2's terms. The read multiplexer has no net that
selects ``ID``, since ECO 2 formed its term inside ``spare_23_a21oi_0``, so
the select is rebuilt from ECO 2's address terms: ``eco2_id_mapped`` (NOR of
``_06130_``, address not mapped, and ``_06141_``, address bit 4) and
``eco2_index_even_low`` (NOR of address bits 3 and 2).

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Nets read
   * - ``ID`` select, low at address 0x000 (``eco3_id_selected_n``)
     - Group 23: ``nand2_0`` (new)
     - ``eco2_id_mapped``, ``eco2_index_even_low``
   * - ``ID[0]`` to 0: ``axi_rdata[0]``'s D returns to its old D net
     - None, and ``eco2_read_data0`` and ``eco2_read_data0_n`` are removed
     - ``net7295``
   * - ``ID[1]`` to 0: ``axi_rdata[1]``'s old D net unless selected,
       ``NOT(select OR NOT net7268)``
     - Group 23: ``inv_0`` and ``a21oi_0``, ECO 2's ``ID[0]`` cells, the
       inverter now on ``net7268``
     - ``net7268`` (the old D net), with ``eco2_id_mapped`` and
       ``eco2_index_even_low`` left on ``A1`` and ``A2`` as in ECO 2
   * - ``ID[2]`` to 1: ``B1`` of ECO 2's ``spare_29_o21ai_0``, whose output
       is ``axi_rdata[2]``'s D, takes 0 under the select
     - Group 29: ``mux2_0`` (new), passing ``eco2_read_data2_n`` when the
       select is off and ``A0``, left on the group's low tie, when it is on
     - ``eco2_read_data2_n`` (ECO 2's complement of the old D net),
       ``eco3_id_selected_n``

Two new spare cells are used at the top, 18 in all, and 957 of 975 stay
unused.

The connection tables ``eco/eco3/connections_track.txt`` (10 rows) and
``eco/eco3/connections_top.txt`` (13 rows) list every moved pin. The change
report (``make GRADE=l8 eco3-changes``) gives what the layout stage did with
each net.

.. list-table::
   :header-rows: 1

   * - Nets
     - ``ste_track_l8_eco3``
     - ``ste_top_l8_eco3``
   * - Kept, with a new branch routed
     - ``_15573_``, ``u_normalizer.scaled0[10]`` and ``[11]``
     - ``eco2_id_mapped``, ``eco2_index_even_low``
   * - Cut back to nothing, having lost their only load, then routed to
       their new one
     - ``_15574_``
     - ``net7268``, ``net7295``, ``eco2_read_data2_n``
   * - Tie nets routed again whole
     - ``spare_23_lo``, ``spare_23_hi``
     - ``spare_23_lo``, ``spare_23_hi``, ``spare_29_lo``, ``spare_29_hi``
   * - New
     - ``eco3_er_bits_11_10_clear``, ``eco3_er_zero``,
       ``eco3_er_above_floor``
     - ``eco3_id_selected_n``, ``eco3_read_data1``,
       ``eco3_read_data1_old_n``, ``eco3_read_data2_n``
   * - Removed
     - None
     - ``eco2_read_data0``, ``eco2_read_data0_n``
   * - Untouched and moved by the router
     - None
     - None
   * - With changed wiring, in all
     - 9
     - 15

Choice of spares
~~~~~~~~~~~~~~~~

The candidate reports (``make GRADE=l8 eco3-candidates``) are read in each
level's start before its table is written: release 1.5's routed partition and
release 1.6's ECO'd top. They rank the groups by distance from the cells that
the change enters, with each spare flop's clock arrival, the gate outputs
without pin access, and the layers and slack of every net to be tapped.

In the partition, group 23 is the nearest to the zero-flag logic and every
output has access. The tapped nets ``scaled0[10]``, ``scaled0[11]``,
``_15573_`` and ``_15574_`` have no wire above Metal3, and the setup slack
through them is about 6.7 ns. Hold on the new path was read in release 1.5's
database before the table was written. The flag's D has a hold slack of
+0.119 ns at the fast corner on a path of two gates (``cross0[28]`` through
``_27291_`` into ``_30991_``). The new path from ``scaled0[10]`` and ``[11]``
passes three gates (the NOR2, the A21OI and the NAND4), and the hold slack
through those two nets is +0.126 and +0.125 ns there.

At the top, groups 29 and 23 are the two ``clk_axi`` groups, the clock of
the read data registers, and the nearest to those registers, 55.2 and
68.8 um from them. ``spare_29_a21oi_0``'s output still has no pin access, so
group 29 gives its multiplexer and group 23 the NAND2 of the select.

Layout
~~~~~~

Each level is changed by one scripted stage (``flow/eco3/apply.tcl``) on its
start, which make first rebuilds byte for byte. The start is release 1.5's
routed partition for ``ste_track_l8_eco3`` and release 1.6's ECO'd top for
``ste_top_l8_eco3``. The pin moves go in after the incremental global route
has started. A net that only gains pins keeps its wires, and only the new
branch is routed. A net that loses a pin is cut back from it to the nearest
junction or remaining pin (``flow/eco3/branches.tcl``). Tie nets that lose
pins are routed again whole, and nets left with no pin are removed. Touched
nets route on Metal2 and Metal3.

The router holds these nets as fixed metal:

.. list-table::
   :header-rows: 1

   * - Held nets
     - Partition
     - Top
   * - Clock trunks
     - 287
     - 347
   * - Nets of the 20 worst setup and hold paths
     - 97
     - 301
   * - Untouched nets with a wire on Metal4 or above within 20 um of a
       touched net's cells
     - 150
     - 159

Both routes end with no router violation and no antenna violation, and no
cell is added, removed, resized or moved. No untouched net moved at either
level. A kept net does not keep every start shape, however. Where the new
branch joins, the router redrew a few of them, all on Metal2 and Metal3:
6 of 28 on ``scaled0[10]``, 1 of 28 on ``scaled0[11]`` and 1 of 24 on
``eco2_index_even_low``, and none on the other kept nets. This is a partial
departure from the rule that such a net keeps its wires, and the change
report counts it for every net.

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed
     - Why
   * - Metal1, Via1
     - At both levels
     - Where the touched nets reach the cells' pins
   * - Metal2, Via2, Metal3
     - At both levels
     - The touched nets, which route on Metal2 and Metal3
   * - Via3 and above
     - At neither level
     - Touched nets stay below Metal4, tapped nets have no wire above Metal3
       where a choice exists, and untouched nets with Metal4 wires near the
       change are held

The union over both levels is Metal1, Via1, Metal2, Via2 and Metal3, so the
aim is met with no layer beyond it. The figures in this section are those of
the ECO 3 layout runs and their change report (``make GRADE=l8
eco3-changes``).

Hierarchy
~~~~~~~~~

The partition is one master placed four times, so the ECO'd partition is
used in all four places. Its LEF abstract equals release 1.5's but for its
source line, which ``make GRADE=l8 eco3-lef`` checks, with a planted pin move
in ``eco3-lef-case``. Its Liberty views are rebuilt from the ECO'd layout,
one corner a session, and in the ECO 3 layout runs their slow-corner arcs
moved by fractions of a picosecond against release 1.5's. Its GDS is the one
merged into the top's. The top signs off with the ECO'd partition's views,
its levels check reads the ECO'd partition's own sign-off run, and flat
timing runs with the ECO'd partition's netlist and parasitics in all four
places.

Sign-off
~~~~~~~~

The sign-off configurations ``ste_track_l8_eco3`` and ``ste_top_l8_eco3``
include the locked ``ste_track_l8.limits.toml`` and
``ste_top_l8.limits.toml``. Each level's equivalence check compares the
routed netlist with the synthesis of that level's patched RTL. The frozen
check starts from the level's previous routed DEF, release 1.5's partition
and release 1.6's ECO'd top, and keeps ports, clock tree, base layers, pins,
pin order and outline. It holds every layer from Via3 up as released and has
no exception. Its goals allow no cell to be added, removed, resized or
moved. Each level's list of unused spare cells is regenerated from the ECO'd
layout, and a planted case holds the released list against it, which must
fail on the newly used cells (3 in the partition, 2 at the top). The mutants
of the partition's sign-off are drawn from ``ste_normalizer``, and the
partition's bench also runs frames with ``Er`` at 1023, 1024, 32767 and
32768, a shadow and a frame wholly below the floor. These drive the floor
term both ways, so that a mutant that drops it can be caught, which the
workload alone cannot do (its smallest ``Er`` is 683,714).

The record run of release 1.7 (``make signoff-l8 SIGNOFF_FLAGS=--record`` on
a clean checkout of 95a24b7) gave ``SIGNOFF PASS`` at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Setup / hold (ns)
   * - ``ste_track_l8_eco3``
     - 31 passed, ``frozen`` 12 of 12, 9 nets rerouted, mutants 29 of 30
       and 19 of 20 in control logic
     - +0.620179 / +0.072693 (release 1.5: +0.621496 / +0.072703)
   * - ``ste_top_l8_eco3``
     - 32 passed, ``frozen`` 14 of 14, 15 nets rerouted, mutants 30 of 30
       and 19 of 20, ``levels`` on the ECO'd partition's run
     - +0.212755 / +0.068228 (release 1.6: the same)

Every one of the project's own checks passed in the same run, the flat
timing of the top with the four ECO'd partitions among them (run record of
release 1.7).
