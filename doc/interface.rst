Meshwork-STE interface specification
====================================

Meshwork-STE takes pairs of RF frames, one before and one after compression,
from the frame-buffer DMA and returns one displacement and strain result for
every kernel of the frame. This document gives everything that can be seen at
the ports and registers, and the arithmetic that turns samples into results,
exactly enough to build a bit-exact model and a testbench from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed on it
     - Reset
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - ``rf_in_*``, ``res_*``
     - ``rst_core_n``
   * - ``clk_axi``
     - 16.667 ns (60 MHz), ``clk_core`` divided by two outside the block
     - ``axi_*``
     - ``axi_aresetn``
   * - ``clk_rfbus``
     - 12.5 ns (80 MHz), asynchronous to both
     - ``rfbus_in``, ``rfbus_out``
     - ``rst_rfbus_n``

The rising edges of ``clk_axi`` coincide with every second rising edge of
``clk_core``. At the ports the ``clk_axi`` edge must lie within 100 ps of the
``clk_core`` edge, early or late, at every corner. This skew is part of the
inter-clock uncertainty in the constraints, and chip integration must hold the
divider and its wiring to it.

All three resets are active low. Each is re-timed inside the block by two flops
of its own clock without an asynchronous clear, and every register behind them
is reset synchronously. A reset therefore takes effect two cycles after the
port is sampled low and ends two cycles after it is sampled high. The clocks
must run while a reset is asserted. ``clk_core`` and ``clk_axi`` work whether
or not ``clk_rfbus`` runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - What it clears
     - What it leaves alone
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Tile buffers' pointers, lanes, normalizers, dispatcher, volume store
       state, fusion, peak search, strain, result stream, and the core copy of
       the configuration. A frame in progress is dropped. ``STATUS`` and
       ``RESULTS`` read zero.
     - AXI registers (``CONTROL``, ``FRAME``, ``WEIGHTS`` and, from release
       1.3, ``SCORE_THRESHOLD``) and any AXI transaction in flight, the
       pass-through bus
   * - ``axi_aresetn``
     - 4 ``clk_axi`` cycles
     - AXI registers to their reset values, AXI handshakes (a request that has
       no response when the reset takes effect never gets one)
     - A frame in progress, which keeps the configuration it started with. The
       next frame waits for ``CONTROL.ENABLE``.
   * - ``rst_rfbus_n``
     - 4 ``clk_rfbus`` cycles
     - Both pass-through stages, so ``rfbus_out`` is zero
     - Everything else

The partitions re-time the core reset once more, so their registers follow the
core reset of the top level by two further cycles. No port accepts a transfer
while the logic behind it is in reset. ``rf_in_ready`` and ``res_valid`` are
low from the second ``clk_core`` edge after ``rst_core_n`` is sampled low until
the second edge after it is sampled high, and the dispatcher then waits for the
partitions. ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
and ``axi_rvalid`` are low while the AXI logic is in reset. A beat accepted in
the two cycles before the internal reset takes effect is discarded with the
frame. In ``shift`` mode
(``test_mode`` high) every reset synchronizer is bypassed and each reset tree
follows its port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``rf_in_valid``, ``rf_in_ready``
     - 1
     - in, out
     - core
     - Valid/ready handshake of the RF input; a beat moves when both are high
   * - ``rf_in_data``
     - 64
     - in
     - core
     - Four samples, sample n in bits [16n+11:16n]; bits [16n+15:16n+12] are
       ignored
   * - ``rf_in_line``
     - 4
     - in
     - core
     - Line tag of the beat (see below)
   * - ``rf_in_first``
     - 1
     - in
     - core
     - High on the first beat of a frame
   * - ``rf_in_last``
     - 1
     - in
     - core
     - High on the last beat of a frame
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     -
     -
     - axi
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``wstrb``, ``bresp`` and
       ``rresp``; no ``prot``
   * - ``res_valid``, ``res_ready``
     - 1
     - out, in
     - core
     - Valid/ready handshake of the result stream. A word moves when both are
       high. ``res_valid``, ``res_data`` and ``res_last`` hold until it moves,
       and the second word of a result is valid in the cycle after the first
       moves.
   * - ``res_data``
     - 32
     - out
     - core
     - Result word
   * - ``res_last``
     - 1
     - out
     - core
     - High on the second word of each kernel result
   * - ``rfbus_in``, ``rfbus_out``
     - 130
     - in, out
     - rfbus
     - Pass-through bus, ``rfbus_out`` is ``rfbus_in`` delayed by exactly two
       ``clk_rfbus`` cycles
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - core, or the tester's clocks in test
     - Both low in functional operation. In test ``test_mode`` is high and
       ``scan_en`` changes 10 ns after the tester's clock edge, with every
       clock at 40 ns
   * - ``scan_in``, ``scan_out``
     - 80
     -
     - each chain's clock
     - Scan chains: bits [16i+15:16i] belong to partition ``u_track<i>``,
       bits [79:64] to the top level

Frames, groups and lines
------------------------

A frame has ``G`` groups of four A-lines (``G`` from 1 to 32, 32 for a full
frame) and ``K`` kernels on each line (``K`` from 8 to 128, 128 for a full
frame), so it gives ``4 G K`` results. Tracked line ``t`` (0 to ``4G - 1``)
belongs to group ``g = t / 4`` and is handled by partition ``i = t mod 4``.
Its reference is pre-compression line ``t``, and its search lines are
post-compression lines ``t - 1``, ``t`` and ``t + 1``.

The frame carries one post-compression line on each side beyond the tracked
lines (post lines -1 and ``4G``), and every line carries ``16 (K + 3)`` samples
in ``K + 3`` steps of 16. These margins are real RF data from the transducer's
neighbouring lines and from deeper samples, so every lag of every kernel is
defined and no edge rule is needed in the correlation.

DMA stream order
~~~~~~~~~~~~~~~~

For each group ``g`` from 0 to ``G - 1``, for each step ``s`` from 0 to
``K + 2``, the DMA sends ten lines in tag order, four beats each, 40 beats a
step:

.. list-table::
   :header-rows: 1

   * - ``rf_in_line``
     - Line
   * - 0 to 3
     - pre-compression line ``4g + tag``
   * - 4 to 9
     - post-compression line ``4g + tag - 5`` (that is ``4g - 1`` to
       ``4g + 4``)

Beat ``b`` (0 to 3) of a line in step ``s`` holds samples ``16 s + 4 b`` to
``16 s + 4 b + 3`` of that line, sample ``16 s + 4 b + n`` in lane ``n`` of
``rf_in_data``. Tags 10 to 15 are never sent. A frame therefore has
``40 G (K + 3)`` beats, the first with ``rf_in_first`` and the last with
``rf_in_last``. The DMA may insert idle cycles anywhere.

The block routes each beat by its position in the frame, which it counts.
``rf_in_line``, ``rf_in_first`` and ``rf_in_last`` are compared with that
position, and a mismatch sets ``STATUS.FORMAT_ERROR`` without changing the
routing. Between frames, ``rf_in_ready`` is high only while
``CONTROL.ENABLE`` is 1, and the next beat accepted starts a frame. The input
side of a frame ends with its last beat, so the next frame can stream in while
the last kernels of the previous one are still being computed.

The frame's ``G`` and ``K``, the fusion weights and, from release 1.3,
``MINIMUM_SCORE`` are taken from the AXI registers in the cycle in which the
frame's first beat is accepted, and hold for the whole frame even if the
registers change. A write that takes effect at the edge that accepts the
first beat is therefore used from the next frame on.

Correlation
-----------

Samples are 12-bit two's complement. For tracked line ``t`` and kernel ``k``
(0 to ``K - 1``), with ``pre[t][n]`` and ``post[l][n]`` the samples of each
line by sample index ``n``:

* reference ``r[j] = pre[t][16 (k + 1) + j]`` for ``j`` = 0 to 31
* the kernel's reference energy ``Er = sum r[j]^2``
* for each lag index ``q`` from 0 to 63, a search line ``l`` and an axial
  offset ``a``:

  .. list-table::
     :header-rows: 1

     * - ``q``
       - Search line ``l``
       - Axial offset ``a``
       - Lateral offset
     * - 0 to 31
       - ``t``
       - ``q - 16`` (-16 to +15)
       - 0
     * - 32 to 47
       - ``t - 1``
       - ``q - 40`` (-8 to +7)
       - -1
     * - 48 to 63
       - ``t + 1``
       - ``q - 56`` (-8 to +7)
       - +1

* ``s[j] = post[l][16 (k + 1) + a + j]``, ``C[q] = sum r[j] s[j]`` and
  ``Es[q] = sum s[j]^2``, sums over ``j`` = 0 to 31.

``C`` fits in 29 bits signed and ``Er`` and ``Es`` in 28 bits unsigned. All
sums are exact.

Normalization and log-likelihood
--------------------------------

Each lag's sums become a squared normalized correlation ``p`` from 0 to 255
and then an 8-bit log-likelihood ``llr``. All divisions below truncate, and
``>>`` on a signed value rounds toward minus infinity.

1. ``h = max(0, bitlength(Er) - 15)``, where ``bitlength(0) = 0``. ``h`` is the
   same for all 64 lags of a kernel.
2. ``er = Er >> h`` (at most 15 bits), ``es = min(Es >> h, 65535)``,
   ``c = C >> h`` clamped to -32768 and 32767.
3. If ``c <= 0``, ``er * es = 0`` or ``Er < 1024``, then ``p = 0``.
   Otherwise ``p = min(255, (256 c^2) / (er es))``.
4. ``u = 256 - p`` (1 to 256), ``e = floor(log2 u)`` (0 to 8),
   ``f = ((u - 2^e) * 32) >> e`` (0 to 31) and
   ``llr = min(255, 32 (8 - e) - f)``.

Step 4 is Mitchell's approximation of ``-32 log2(1 - p/256)``. It is monotonic
in ``p``, gives 0 for ``p = 0`` and 255 for ``p = 255``. Examples: ``p = 128``
gives 32, ``p = 192`` gives 64 and ``p = 254`` gives 224.

The term ``Er < 1024`` in step 3 is the reference-energy floor. It exists from
release 1.7 on the eight-lane grade. The base grade and every release up to
1.6 have no floor, and their step 3 reads ``If c <= 0 or er * es = 0``.
A reference energy below 1024 is an RMS under about 5.7 LSB of the 12-bit
sample, about 51 dB under full scale, where the reference window holds little
beyond the receive chain's noise and its correlation with any search window is
noise as well. Such a kernel gives ``p = 0``, and so ``llr = 0``, at all 64
lags, and it adds nothing to its own fused vector or to its neighbours'.
Because ``er >= 16384`` whenever ``h > 0``, ``Er < 1024`` holds exactly when
``er < 1024``, that is when bits [14:10] of ``er`` are all 0, and the block
tests it in that form.

Fusion
------

Each kernel's vector of 64 log-likelihoods is fused with those of its four
neighbours: the kernels before and after it on the same line (axial, ``k - 1``
and ``k + 1``) and the same kernel on the lines beside it (lateral, ``t - 1``
and ``t + 1``). With ``wa`` and ``wl`` from ``WEIGHTS``:

``F[q] = 4 own[q] + wa (up[q] + down[q]) + wl (left[q] + right[q])``

A neighbour that lies outside the frame contributes 0: line 0 has no left
neighbour, line ``4G - 1`` no right one, and kernels 0 and ``K - 1`` have one
axial neighbour each. Lines of one frame are never fused with another frame's.
``F`` is at most 4080 and fits in 12 bits.

Peak search and subsample fit
-----------------------------

``b`` is the lag index with the largest ``F``, the lowest index on a tie. Its
search line gives the lateral offset and its axial offset ``a`` is taken from
the lag table above. The lags of one search line form a row (0 to 31, 32 to 47
or 48 to 63). If ``b`` is the first or the last lag of its row, the fit is
skipped: ``frac = 0`` and the result's ``EDGE`` flag is set. Otherwise, with
``Fm = F[b - 1]``, ``Fb = F[b]`` and ``Fp = F[b + 1]``,

``frac = (64 (Fp - Fm)) / (2 Fb - Fm - Fp)``, truncated toward zero.

The divisor is at least 1 because ``Fm < Fb`` and ``Fp <= Fb``, and ``frac``
lies between -64 and 64. The axial displacement in 1/128 of a sample is
``d = 128 a + frac`` (-2112 to 1984).

A kernel whose vector is all 0 fuses like any other. Where a kernel and all
four of its neighbours lie below the reference-energy floor (section
Normalization and log-likelihood), every ``F[q]`` is 0. The tie then gives
``b = 0``, the first lag of its row, so ``EDGE`` is set, ``frac = 0`` and
``d = -2048``, and the peak score ``F[b]`` is 0. Such a result carries
``LOW_SCORE`` whenever ``MINIMUM_SCORE`` is above 0. It is the normal result
inside any shadow three lines wide and three kernels deep, and it measures no
displacement.

Strain
------

Strain is the least-squares slope of ``d`` over the last eight kernels of the
same line, scaled to a whole number. For ``k >= 7``,

``S = sum (2 j - 7) d[k - 7 + j]`` over ``j`` = 0 to 7, and ``strain = S >> 2``.

The slope of ``d`` against the kernel index is ``S / 84``, and the strain in
samples per sample is ``S / 172032`` (``84 x 16 x 128``), because kernels are 16
samples apart and ``d`` is in 1/128 of a sample. For ``k < 7`` the strain is 0 and
``STRAIN_VALID`` is clear.

``STRAIN_VALID`` depends on ``k`` alone. A strain whose eight-kernel window
(kernels ``k - 7`` to ``k`` of the line) holds a result with ``F[b] = 0``
carries no meaning, although ``STRAIN_VALID`` is set, because the ``d`` of
that result is the first lag's offset and not a measured displacement. From
release 1.7 such results occur inside every shadow of the size given in
section Peak search and subsample fit, and each of them leaves the strains
of its own kernel and of the next seven on its line with no meaning.

Result stream
-------------

Every kernel gives two words, word 1 with ``res_last``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [31:25]
     - Tracked line ``t``
   * - 0
     - [24:18]
     - Kernel ``k``
   * - 0
     - [17:16]
     - Lateral offset of the peak, two's complement (-1, 0 or +1)
   * - 0
     - [15]
     - ``STRAIN_VALID``
   * - 0
     - [14]
     - ``EDGE``: the peak is at the end of its row and no fit was made
   * - 0
     - [13]
     - ``FRAME_END``: the last result of the frame
   * - 0
     - [12]
     - ``LOW_SCORE``: ``F[b]`` is below the ``MINIMUM_SCORE`` that the
       result's frame started with, compared unsigned. From release 1.3, and
       always 0 in release 1.2.
   * - 0
     - [11:0]
     - Peak score ``F[b]``
   * - 1
     - [31:16]
     - Axial displacement ``d``, two's complement
   * - 1
     - [15:0]
     - ``strain``, two's complement

The order of results within a frame is free, because each result names its
line and kernel, but the two words of a result are adjacent, every result of a
frame leaves before any result of the next frame, and ``FRAME_END`` is set on
exactly one result of each frame, the last one to leave. The block delivers one
kernel result every ``8 ceil(64 / L)`` core cycles on average over back-to-back
frames (64 cycles at the planned ``L = 8`` lanes), with ``res_ready`` held
high and the DMA never idle.

At its reset value of 0, ``MINIMUM_SCORE`` is above no score and
``LOW_SCORE`` stays 0. A host that never writes ``SCORE_THRESHOLD`` therefore
receives the result stream of release 1.2 bit for bit, up to release 1.6.
From release 1.7 the reference-energy floor changes the results of kernels
near weak reference windows.

Configuration registers
-----------------------

Registers are 32 bits at word addresses. Bytes with ``wstrb`` low are left
unchanged. Reserved bits read 0. An address not in the table, or not a
multiple of 4, reads 0, ignores writes and answers ``SLVERR``. Every other
access answers ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53544504
     - Block identifier and version, by release:

       * 0x53544504: release 1.7 (the eight-lane grade with ECO 3, which
         adds the reference-energy floor)
       * 0x53544503: release 1.6 (the eight-lane grade with ECO 2)
       * 0x53544502: the base grade (release 1.3) and releases 1.4 and 1.5
         of the eight-lane grade
       * 0x53544501: release 1.2
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000000
     - [0] ``ENABLE``: a new frame may start only while it is 1. Clearing it
       does not stop a frame in progress.
   * - 0x008
     - ``FRAME``
     - RW
     - 0x00007F1F
     - [4:0] ``GROUPS_M1`` (``G - 1``), [14:8] ``KERNELS_M1`` (``K - 1``). A
       write of ``KERNELS_M1`` below 7 stores 7.
   * - 0x00C
     - ``WEIGHTS``
     - RW
     - 0x00000102
     - [1:0] ``AXIAL`` (``wa``), [9:8] ``LATERAL`` (``wl``)
   * - 0x010
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``BUSY``: a frame's first beat has been accepted and its
       ``FRAME_END`` result has not left. [1] ``FORMAT_ERROR``: a beat's tag,
       ``rf_in_first`` or ``rf_in_last`` did not match its position, sticky
       until the core reset.

       [2] ``RESULT_STALL``: a job waited for a result credit alone. It is
       set at the end of every ``clk_core`` cycle in which the fusion
       scheduler has a job ready to start and holds it only because no
       result credit is free, in the scheduler's terms ``group_active &&
       (!busy || last_cycle) && !credit_free && ready_registered != 0``. It
       is sticky until the core reset, and the AXI reset alone leaves it as
       it was. The flag exists from release 1.6 on the eight-lane grade and
       reads 0 in earlier releases and in the base grade.

       At the ports the flag follows hold-ups of the result stream (section
       Result stall). The bounds below hold for a hold-up that begins on a
       result whose predecessor left without waiting. A hold-up of at most 17
       ``clk_core`` cycles never sets it. With frames back to back and the
       DMA never idle, a hold-up of 250 cycles or more always sets it,
       provided that two more results follow the held one. A hold-up of 18
       to 249 cycles sets it or not depending on where it starts, by the
       rule in that section.

       [31:16] ``FRAMES``: frames completed since the core reset, wrapping.
       A write to ``STATUS`` is ignored and answers ``OKAY``.
   * - 0x014
     - ``RESULTS``
     - RO
     - 0x00000000
     - Kernel results sent since the core reset, wrapping
   * - 0x018
     - ``SCORE_THRESHOLD``
     - RW
     - 0x00000000
     - [11:0] ``MINIMUM_SCORE``, unsigned. A result whose peak score is
       below it gets ``LOW_SCORE``. Byte 0 holds bits [7:0] and byte 1 bits
       [11:8]. From release 1.3. Release 1.2 has no register at this
       address, which reads 0 and answers ``SLVERR`` there.

The AXI port takes one write and one read at a time. ``awready`` and
``wready`` may be given in either order, and the write takes effect when both
address and data have been accepted. If a read and a write of one register are
accepted in the same ``clk_axi`` cycle, the read returns the value from before
the write. ``STATUS`` and ``RESULTS`` are sampled from the core domain when the
read address is accepted. A result leaves when its second word is taken, and
``BUSY``, ``FRAMES`` and ``RESULTS`` show it to a read accepted from the second
``clk_core`` edge after that. ``BUSY`` and ``FORMAT_ERROR`` show an accepted
beat from the next edge.

Result stall
~~~~~~~~~~~~

A hold-up is a run of consecutive ``clk_core`` cycles in which ``res_valid``
is high and ``res_ready`` is low. Its length counts every cycle of the run,
the first and the last included, and the waiting word is taken in the cycle
after the last. Cycles in which ``res_ready`` is low and no word is waiting do
not count, and a hold-up may begin on either word of a result. For example, a
first word that shows in cycle 100, with ``res_ready`` low in cycles 100 to
117 and high in cycle 118, makes a hold-up of 18 cycles, and the result's
words are taken in cycles 118 and 119.

The scheduler counts in ``outstanding`` the jobs whose results have not left.
A job takes one of the two result credits (``CREDITS``) in the cycle in which
it starts and gives it back in the cycle after its second word is accepted
(``result_taken``). A job runs for 40 cycles and the next can start in its
last cycle, so jobs start at least 40 cycles apart. The first word of a job's
result is on ``res_data`` 61 cycles after the cycle in which the job started,
and with ``res_ready`` high the second word follows in the next cycle. The
credit is then free again 63 cycles after the start, and no job waits for
one.

Take a hold-up of ``N`` cycles that begins on the first word of a result whose
job started in cycle ``s0``, after the result before it left without waiting,
and let ``s2`` be the cycle in which the second job after it would start. The
held words are taken in cycles ``s0 + 61 + N`` and ``s0 + 62 + N``, and the
credit is free from cycle ``s0 + 63 + N``. Until then the held job and the
next one hold both credits, so the flag is set, at the end of cycle ``s2``,
exactly when ``N >= s2 - s0 - 62``. A hold-up that begins on the second word,
in cycle ``s0 + 62``, frees the credit in the same cycle for the same ``N``
and follows the same rule. Only once the flag is set do later jobs start late.

Because starts are at least 40 cycles apart, ``s2 - s0`` is never below 80,
which gives the lower bound in ``STATUS``. The jobs do not start evenly every
64 cycles, however. Each partition finishes a kernel of its line every 4 x 64
= 256 cycles, and a job also needs the vectors of the lines beside its own and
of the next kernel, so the jobs that one kernel step makes ready run back to
back and then wait for the next step: three in the first group of a frame,
four in the middle groups and five in the last, since line 3 of every group
but the last is fused in the next group as its boundary job. In back-to-back
frames ``s2 - s0`` is therefore 80 for about half of the results. It is
longest, 312 cycles, on the last result of a frame's first group, whose job is
followed 56 cycles later by the boundary job of kernel 0 and 256 cycles after
that by the next boundary job, and this gives the upper bound. An even spacing
of 64 cycles would have given ``s2 - s0 = 128`` at every result and a single
bound of 66 cycles.

Simulation of the eight-lane RTL with ECO 2 bears this out. In the workload's
back-to-back frames of two groups and 16 kernels, a hold-up was begun at each
of the 8192 core cycles of one frame period, which reach 257 start points on
the result words. At every start point the shortest hold-up that set the flag
was ``s2 - s0 - 62`` cycles, so both bounds in ``STATUS`` are exact, the upper
one on the words of the first group's last result. In back-to-back full frames
(32 groups of 128 kernels) and in the other test frames, of one to three
groups and 8 to 16 kernels, every first word came 61 cycles after its job's
start and ``s2 - s0`` lay between 80 and 312 cycles.

The flag changes nothing else in the block. In release 1.6 a host that reads
neither ``ID`` nor ``STATUS[2]`` sees release 1.5's behaviour on every port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write of one register in the same cycle
     - The read returns the old value
   * - AXI write of ``FRAME`` or ``WEIGHTS`` during a frame
     - Stored at once, used from the next frame on
   * - AXI write of ``SCORE_THRESHOLD`` during a frame (from release 1.3)
     - Stored at once, used from the next frame on. Each result of the
       running frame is compared with the value that the frame started with,
       even when it leaves after the next frame has started.
   * - AXI write of ``CONTROL.ENABLE`` = 0 during a frame
     - The frame completes, the next one waits
   * - DMA write and lane read of one tile-buffer word
     - Cannot happen: a word is written only when no kernel in progress still
       needs the word it replaces, and read only after it is written;
       ``rf_in_ready`` falls instead
   * - Fusion read and write of one volume-store word
     - The old word is read first; a new vector is written to an address only
       after every kernel that needs the old one has been fused, and
       ``llr_ready`` of the partition falls instead
   * - Results backpressure (``res_ready`` low)
     - Nothing is lost; the partitions and then ``rf_in_ready`` stall. From
       release 1.6 on the eight-lane grade, a long hold-up also sets
       ``STATUS.RESULT_STALL``
   * - ``RESULT_STALL`` set in the ``clk_core`` cycle that ends at the edge
       accepting a ``STATUS`` read (from release 1.6)
     - The read returns bit 2 as it was before that edge, and the next read
       shows the flag
   * - Core reset alone in mid-traffic, with ``RESULT_STALL`` set
     - The flag clears with the rest of ``STATUS`` when the reset takes
       effect, and a read accepted from then on returns 0 in bit 2 until a
       new stall after the reset sets it again
   * - AXI reset alone in mid-traffic, with ``RESULT_STALL`` set
     - The flag is left as it was and the first read after the AXI reset
       shows it. Frames go on, and a stall while the AXI logic is in reset
       still sets it
   * - ``res_ready`` low from the first cycle after the core reset ends
     - No word is waiting and no job holds a credit then, so nothing happens
       until the first result of the first frame after the reset shows. The
       hold-up begins on its first word, 61 cycles after the first job
       started, and follows the rule of section Result stall. The first
       three jobs of a frame run back to back, so if ``res_ready`` stays low
       the flag is set at the end of the cycle in which the third job would
       start, 80 cycles after the first job started and in the 20th cycle of
       the hold-up

Partition interface
-------------------

The partition ``ste_track`` is instantiated four times. Its ports are driven
and loaded by registers in the top level.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - Core clock and the top's synchronized core reset
   * - ``rf_wr_valid``, ``rf_wr_ready``
     - 1
     - in, out
     - Handshake of tile-buffer writes, one beat a cycle
   * - ``rf_wr_data``
     - 64
     - in
     - Four samples as on ``rf_in_data``
   * - ``rf_wr_slot``
     - 2
     - in
     - 0 reference line, 1 left search line (``t - 1``), 2 centre (``t``),
       3 right (``t + 1``)
   * - ``rf_wr_first``
     - 1
     - in
     - First beat of a new tracked line (the reference slot's beat of step 0)
   * - ``cfg_kernels_m1``
     - 7
     - in
     - ``K - 1`` of the line that starts with this ``rf_wr_first`` beat,
       sampled with it
   * - ``llr_valid``, ``llr_ready``
     - 1
     - out, in
     - Handshake of log-likelihood words
   * - ``llr_data``
     - 64
     - out
     - Eight log-likelihoods, lag ``8 w + n`` in bits [8n+7:8n] of word ``w``
   * - ``llr_last``
     - 1
     - out
     - High on word 7 of a kernel
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 16, 16
     -
     - Test ports, which the top delivers within half the clock period, so the
       partition keeps the other half. The chains are stitched after synthesis.

Per step, a partition receives its four reference beats, then four beats of
each search line in the order left, centre, right, 16 beats in all. It sends
kernels in order, eight words each, words in order, and the lines in the order
in which they arrived.
