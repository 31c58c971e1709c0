Integration notes
=================

Meshwork-STE is delivered as one hard macro, ``ste_top``, with four partitions
and sixteen SRAMs inside. Release 1.7 is the eight-lane grade, 3,261.12 x
2,174.34 um, whose partitions are ``ste_track_l8`` (section Eight-lane grade).
The base grade of release 1.3 measures 3,158.88 x 2,106.30 um with four
``ste_track`` partitions. These notes say
what the chip must provide around it and what comes with it. Ports, registers
and reset behaviour are defined in the interface specification, and the design
itself in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source and relation
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - Three times the 40 MHz RF sample clock
   * - ``clk_axi``
     - 16.667 ns (60 MHz)
     - ``clk_core`` divided by two outside the block, rising edges aligned
   * - ``clk_rfbus``
     - 12.5 ns (80 MHz)
     - The beamformer's bus clock, asynchronous to both

Paths between ``clk_core`` and ``clk_axi`` are timed as synchronous, so the
chip must deliver the two clocks as one family. At the block's ports the
``clk_axi`` rising edge must lie within 100 ps of the coincident ``clk_core``
edge, early or late, at every corner. The block's constraints add those 100 ps
to the inter-clock uncertainty in both directions (0.35 ns and 0.60 ns of setup
uncertainty, 0.15 ns of hold), and that is all the skew the block can take, so
the chip must balance its divider and both clock routes to it. The block gets
``clk_axi`` itself, as the divided clock at the boundary, never an enable on
``clk_core``. No data crosses between ``clk_rfbus`` and the other two clocks.

Inside the block the clock trees start at the ports. In the base grade
(release 1.3) their mean insertion delay to the registers is 2.6 ns for
``clk_core`` and 2.8 ns for ``clk_axi`` at the slow corner, and 1.2 ns for
both at the fast corner (run record *Top clock trees, routing and GDS*, after
the tree). For the eight-lane grade of release 1.7 the Liberty views carry the
insertion delay in their arcs.

In ``shift`` mode every clock port runs at 40 ns (25 MHz), and the tester
drives ``clk_axi`` directly instead of the divider (section Scan and test
controls).

Resets
------

``rst_core_n``, ``axi_aresetn`` and ``rst_rfbus_n`` are active low and
synchronous. Each is sampled by two flops of its own clock, and no register in
the block has an asynchronous clear, so the clocks must run while a reset is
asserted. A reset takes effect two cycles after the port is sampled low and
ends two cycles after it is sampled high, and inside the partitions two cycles
later again. The resets can be asserted alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Timed as
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - An RF input (4.5 ns external delay)
   * - ``axi_aresetn``
     - 4 ``clk_axi`` cycles
     - An AXI input (7.5 ns)
   * - ``rst_rfbus_n``
     - 4 ``clk_rfbus`` cycles
     - A pass-through input (6.25 ns)

What each reset clears is given in the interface specification, section Clocks
and resets.

Port budgets
------------

The chip's logic may use the external delays below. The block keeps the rest
of the period, less the 3% setup uncertainty. Budgets count from the mean clock
arrival at the block's registers, so the chip can time its side against an
ideal clock edge at the port. Every input is timed as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF, so a port driven
through a long wire or a weaker cell needs a buffer near the block. Every
minimum external delay is zero, so the chip's inputs may change at the clock
edge but not before it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay, in / out
     - Left inside, in / out
   * - RF input
     - ``rf_in_*``, ``rst_core_n``
     - ``clk_core``
     - 4.5 / 4.5 ns
     - 3.58 / 3.58 ns
   * - Configuration
     - ``axi_*``
     - ``clk_axi``
     - 7.5 / 7.5 ns
     - 8.67 / 8.67 ns
   * - Results
     - ``res_*``
     - ``clk_core``
     - 3.3 / 3.3 ns
     - 4.78 / 4.78 ns
   * - Pass-through
     - ``rfbus_in``, ``rst_rfbus_n``, ``rfbus_out``
     - ``clk_rfbus``
     - 6.25 ns in, 5.6 ns out
     - 5.875 ns in, 6.525 ns out
   * - Scan
     - ``scan_in``, ``scan_out``
     - each chain's clock
     - 25% of the period each way
     - 28.8 ns in shift
   * - Test controls
     - ``test_mode``, ``scan_en``
     - ``clk_core``
     - 25% of the period
     - held in ``func``, 28.8 ns in shift

In ``shift`` every port gets a quarter of the 40 ns period (10 ns) each way.

Pins
----

Signal pins sit on the die edge, each 0.2 um wide and 0.72 um deep, on the
layers below.
Positions count from the die's lower left corner, along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Position (um)
   * - North
     - Metal2, Metal4
     - ``clk_core`` (Metal4), ``clk_axi`` (Metal4), ``rst_core_n``,
       ``axi_aresetn``, ``rf_in_*``, ``axi_*``
     - ``clk_core`` at x = 1,579.68, ``clk_axi`` at 1,307.52, the rest from
       1,035.84 to 2,123.52
   * - South
     - Metal2, Metal4
     - ``res_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``res_*`` from 1,059.84 to 1,169.28, test ports from 1,035.36 to
       2,123.04
   * - West
     - Metal3, Metal5
     - ``clk_rfbus`` (Metal5), ``rst_rfbus_n``, ``rfbus_in``
     - ``clk_rfbus`` at y = 1,052.94, the bus from 1,023.54 to 1,082.76
   * - East
     - Metal3, Metal5
     - ``rfbus_out``
     - 1,023.12 to 1,082.34

The pass-through bus enters and leaves at mid-height, in line with the channel
between the partition rows, so the chip's bus should run straight across the
block's west and east edges there. ``make views`` writes the exact list, port
by port, edge and layer, beside the LEF.

Pass-through bus
----------------

``rfbus_out`` is ``rfbus_in`` delayed by exactly two ``clk_rfbus`` cycles,
through two register stages and no other logic. Stage 1 sits at the west end
of the corridor and takes 5.875 ns of the input's period, and stage 2 sits at
the east end and leaves 6.525 ns for its output. Both neighbours' budgets
assume those two stages, so the chip must add none and remove none. The stages
reset to zero with ``rst_rfbus_n``.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its grid ends in
TopMetal2 straps across the whole die, 4 um wide, running east to west, with
``VDD`` and ``VSS`` alternating every 20 um. The 53 ``VDD`` straps are centred
at y = 15.78 + 40 k um and the 52 ``VSS`` straps at y = 35.78 + 40 k um. Each strap
ends on the east and west die edges, where the LEF gives it as a pin. The
chip's ring must feed every strap at both ends on TopMetal2. The LEF also
shows a few Metal1 rail ends of each supply at the edges, at mid-height, which
are not feed points.

TopMetal2 is reserved for the chip's power over the whole block, and no chip
signal may cross the block on it. Chip TopMetal2 lines beside the block's
straps keep 5 um from them where either is wider than 5 um and they run side
by side for more than 50 um. The block's own straps stay at 4 um, so the rule
only binds where the chip's ring is wider.

The specification gives the block a static drop of 3% (36 mV at 1.2 V) per
rail, from the strap ends to any cell, 2.0% at the top level and 1.0% inside a
partition. The drops add, because each partition is fed only where the top's
TopMetal2 straps cross its TopMetal1 pins. At the workload's power (110.6 mW)
and fed at the strap ends as the ring will feed it, the routed layout drops
1.33 mV at the top and 0.45 mV inside a partition, 1.77 mV (0.148%) in all on
VDD, and 2.08 mV (0.173%) on VSS (run record *Test controls, partition views and
drop across the hierarchy*, commit eacf4a0).

The chip's own drop from its supply to the strap ends comes on top of the
block's. The timing views are characterized at 1.08 V at the slow corner, so
the chip's supply at the strap ends, less the block's 36 mV, must stay within
what the chip's own timing corner allows for.

Scan and test controls
----------------------

The block has two modes. In ``func`` the chip holds ``test_mode`` and
``scan_en`` low. In ``shift`` the tester holds ``test_mode`` high and runs
every clock port at 40 ns, all three in phase, with ``clk_axi`` driven
directly. There is no at-speed test, so the capture cycle also runs at 40 ns.
The tester drops ``scan_en`` for one capture edge between two shifts, and
drives it 10 ns after the clock edge. ``test_mode`` bypasses every reset
synchronizer, so that each reset tree follows its port.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``test_mode``
     - 0, held by the chip
     - 1, held by the tester
   * - ``scan_en``
     - 0, held by the chip
     - 1 while shifting, 0 for the capture edge
   * - ``scan_in[79:0]``, ``scan_out[79:0]``
     - unused
     - one chain a bit, 10 ns after the chain's clock edge

The design is full scan, with 80 chains of at most 250 flops, each on one
clock. The chain table below comes from the routed netlists (scan report of
``make views``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Flops
     - Clock
     - Flops a chain
   * - 0 to 15, 16 to 31, 32 to 47, 48 to 63
     - ``u_track0`` to ``u_track3``
     - ``clk_core``
     - 203 or 204
   * - 64
     - top level, AXI registers
     - ``clk_axi``
     - 80
   * - 65 to 77
     - top level
     - ``clk_core``
     - 185 or 186
   * - 78, 79
     - top level, pass-through stages
     - ``clk_rfbus``
     - 131

The 80 chains hold 15,762 scan flops. No chain inverts its data.

Long-life set-up
----------------

The block is closed under a long-life timing set-up, which a script writes
from the installed kit at build time (``make longlife``). The script reads the
header of every Liberty file it is given, which are the standard cells at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and both SRAMs
at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``. It takes the
tightest ``default_max_transition``, ``default_max_capacitance`` and
``default_max_fanout`` over all of them, and writes one SDC fragment that each
level's constraints source once they have defined their clock periods.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - From
   * - Early derate, cells and nets
     - 0.950
     - Specification: 5% on-chip variation
   * - Late derate, cells
     - 1.100
     - Specification: 5% variation and 5% aging
   * - Late derate, nets
     - 1.050
     - Specification: 5% variation
   * - Late derate on clock paths, cells and nets
     - 1.133 and 1.082
     - Specification: a further 3% on capture clocks for hold
   * - Setup uncertainty
     - 3% of each period (0.250 ns ``clk_core``, 0.500 ns ``clk_axi``,
       0.375 ns ``clk_rfbus``, 1.200 ns in shift)
     - Specification
   * - Hold uncertainty
     - 0.050 ns
     - Specification
   * - Maximum transition, signals and clocks
     - 1.0 ns and 0.5 ns
     - Specification, unless the kit's default is tighter (it is 1.0 ns)
   * - Maximum capacitance
     - 0.300 pF
     - Kit
   * - Maximum fanout
     - 8
     - Kit

The chip team regenerates the fragment from its own installation of the kit
with ``make longlife``, or with ``tclsh constraints/make_longlife.tcl
OUTPUT.sdc LIBERTY...`` on the Liberty files of the corners that it signs off
at. The fragment records the files it read. A kit whose limits are tighter
tightens the fragment, and no kit loosens it.

Hand-off views
--------------

All views come from the routed layouts that sign-off reads. ``make views``
builds them in about 30 s into ``build/views/ste_track`` and
``build/views/ste_top``, with a manifest that names each file, its hash, the
databases and the commit. The top's views are listed below, and the
partition's are the same for ``ste_track``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ste_top.gds``
     - Full layout with the partitions and SRAMs merged
   * - LEF
     - ``ste_top.lef``
     - Abstract with the pins by edge and layer, every layer obstructed over
       the die, and the TopMetal2 supply straps as pins
   * - Liberty
     - ``ste_top_slow.lib``, ``ste_top_typ.lib``, ``ste_top_fast.lib``
     - Timing view at each corner, written with that corner alone from the
       netlists and the SPEF view of the same corner (the top's read flat,
       with each partition's), with the long-life derates and no port
       drivers
   * - Netlist
     - ``ste_top.v``
     - Verilog netlist with scan, which instantiates ``ste_track`` from
       ``ste_track.v``
   * - SPEF
     - ``ste_top_slow.spef``, ``ste_top_typ.spef``, ``ste_top_fast.spef``
     - Extracted parasitics as sign-off extracts them: nominal at typical,
       capacitance 12% higher at slow and 12% lower at fast, resistance
       nominal
   * - SDC
     - ``ste_top_func.sdc``, ``ste_top_shift.sdc``
     - The constraints of each mode as sign-off applies them, long-life
       set-up included, written out in full
   * - Pins
     - ``ste_top_pins.txt``
     - Every port by edge and layer
   * - Scan report
     - ``ste_top_scan.txt``
     - Each chain's ports, clock, length and first and last flop
   * - Trunk report
     - ``build/views/trunks/ste_top.txt`` (``make trunk-report``)
     - Each clock trunk net by layer, with its widths, spacing and faults

The Liberty views are written with ``test_mode`` held low and ``scan_en``
free, so that they hold the scan ports' arcs at the functional periods. The
view writer drops the path exceptions that name an endpoint or a capture
clock, which at the top are the bounds on the test controls' paths into
``clk_rfbus``.

The chip reads the block's Liberty cell like any other cell, under its own
long-life derates, and needs no derate of its own on it. The views carry
the rest in their tables:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Written as
     - Why
   * - Setup and hold at the inputs
     - Derated paths inside, plus 5 ps
     - The view writer keeps the derates in its check arcs, and the chip
       applies none to checks
   * - Latest clock-to-output
     - Delay without derates, times 1.133 / 1.100 (1.030), plus 5 ps
     - The writer drops the derates from its delay arcs. The paths are
       mostly the block's clock tree (late clock derate 1.133), and the chip
       derates the block's arc as a data cell (1.100)
   * - Earliest clock-to-output
     - Delay without derates, times 0.950 / 0.950 (1.000), less 5 ps
     - Every early derate is 0.950, the same as the chip's
   * - Output slews, pulse widths, clock tree latency
     - As the writer gives them
     - Derates change delays only, and the latency serves the chip's tree
       balance

The factors are taken from the long-life fragment each time the views are
built. The 5 ps guard covers the error of the tables' lookups, which was
1.3 ps at most. With these tables, ``make views-arcs`` times every port of
both levels at slow and fast, once through the view and once flat, and no
figure of the view is optimistic. Setup and hold times read 3.7 to 7.8 ps
above flat timing and the earliest clock-to-output times 4.7 to 9.3 ps
below it. The latest clock-to-output times read 15 to 143 ps above it,
because the clock tree's derate is taken over the whole path (run record
*Hand-off views and the top's timing view against flat timing*,
``make views-arcs`` at 5c0b01a on the release layouts). The SDC views name
registers inside the block as the reference of each budget, so they apply to
the netlist, not to the Liberty view.

The top's own layout and sign-off read the partition through the layout
flow's views (``build/ste_track/ste_track_*.lib``), which are written on the
flow's nominal extraction and carry no derates in their delay arcs. The
hand-off views of ``ste_track`` are written separately, so that the top's
clock balance and timing do not move with them.

The LEF and Liberty views of both levels are also committed in ``views/``, and
sign-off proves them equal to freshly built ones. After a layout change the
integrator rebuilds and stages them with ``make views-update``, then commits
``views/``.

ECO 1 (release 1.3)
-------------------

Release 1.3 is the routed top of release 1.2 with one functional ECO. It adds
the register ``SCORE_THRESHOLD`` at 0x018, and a result whose peak score is
below the ``MINIMUM_SCORE`` that its frame started with has ``LOW_SCORE`` set
in bit 12 of word 0. ``ID`` reads 0x53544502. The register resets to 0, where
it flags nothing, so software written for release 1.2 gets the same result
stream from release 1.3. The interface specification gives the register, the
flag and when a write takes effect (sections Configuration registers, Result
stream and Where requests meet).

No pin changes at either level. The partition is not touched, and the top's
LEF pins, their order and the outline are those of release 1.2. The sign-off
of the top holds this with its frozen check, which compares the layout with
release 1.2's routed top and fails if a port, a pin shape, the pin order or
the outline differs, or if a cell of release 1.2 has moved or gone other than
the ones the ECO retires. Its equivalence check compares the routed netlist
with the synthesis of the changed RTL. The chip's floorplan and routing
around the block can therefore stay as they are. ``axi_wdata[7:5]``, which
release 1.2 left unread, now load the register and are timed under the
same budget as the rest of the configuration port. The ECO's 76 flops are scan
flops and join the top's chains on their own clocks, 15 on chain 64
(``clk_axi``) and 61 on the ``clk_core`` chains 65 to 77, none of which
exceeds 250 flops.

The top's layout is now ``build/ste_top_eco1``. ``make signoff`` signs off
``ste_track`` and this layout (configuration ``ste_top_eco1``), and ``make
views``, the committed views and the project's own checks are taken from it.
The partition's layout and views are those of release 1.2. The ECO is built
by ``make eco1-source``, ``eco1-compare``, ``eco1-route`` and ``eco1-gds``,
which start from release 1.2's routed top, and the README *ECO 1 patches*
describes the steps.

Release 1.2 itself is commit eb7542e. On a release 1.3 checkout, the make
variables ``FINAL_ste_top`` and ``SIGNOFF_ste_top`` choose the top's layout
and its sign-off configuration, so release 1.2's top without the ECO is
signed off with

.. code-block:: sh

   make signoff FINAL_ste_top=build/ste_top SIGNOFF_ste_top=ste_top

``FINAL_ste_top=build/ste_top`` alone gives release 1.2's views from ``make
views``.

Eight-lane grade
----------------

The eight-lane grade, release 1.4 and with spare cells release 1.5, is the same block at eight lag lanes: a
kernel every 64 cycles, 114 frames/s of 128 x 128 kernels at 120 MHz, against
88 cycles and 83 frames/s in the base grade (release 1.3). Registers, ``ID``, the result stream, the ports,
their edges, layers and budgets, the clocks, the resets and the scan ports are
the base grade's, so the chip's constraints and software need no change. Only
the outline, the pin positions along the edges and the power differ.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Base grade (release 1.3)
     - Eight-lane grade
   * - Die
     - 3,158.88 x 2,106.30 um (6.65 mm2)
     - 3,261.12 x 2,174.34 um (7.09 mm2)
   * - Partition ``ste_track`` / ``ste_track_l8``
     - 995.04 x 1,013.04 um
     - 1,045.92 x 1,047.06 um
   * - Column between the partitions
     - 1,088.16 um
     - 1,088.64 um
   * - Core cycles a full frame
     - 1,441,792
     - 1,048,576
   * - ``clk_core`` pin (north, Metal4)
     - x = 1,579.68 um
     - x = 1,630.56 um
   * - ``clk_rfbus`` pin (west, Metal5)
     - y = 1,052.94 um
     - y = 1,086.96 um
   * - ``rfbus_in`` (west) and ``rfbus_out`` (east)
     - y = 1,023.54 to 1,082.76 um
     - y = 1,057.14 to 1,116.78 um

The other north and south pins lie over the column, from x = 1,086.24 to
2,174.88 um in the eight-lane grade.

The input budgets are the base grade's, but the top's tightest input hold
differs. In release 1.5 it is ``scan_in[69]``, which feeds a volume-store
read register at +0.068 ns in ``func`` and ``shift`` at the fast corner,
followed by ``scan_in[71]`` at +0.074 ns and ``scan_in[70]`` at +0.076 ns
(base grade: +0.070 ns at the top; release 1.4: ``scan_in[69]`` at
+0.035 ns). The figure counts from the registers' mean clock arrival with the
zero minimum input delay of the constraints, so the chip's or tester's
``scan_in[69]`` may change no earlier than 68 ps before that mean arrival at
the fast corner. These three figures are the sign-off's worst hold paths of
the release layout. The other ports were not read one by one for release
1.5.

At the workload's activity and the typical corner the eight-lane block of
release 1.5 draws about 137.4 mW in ``func`` (base grade 111.3 mW): 29.66 mW
in each partition (24.04 mW) and 18.72 mW in the top's own cells (15.16 mW),
SRAMs included as their Liberty gives them, so the SRAM figures are
estimates. In ``shift`` it is about 114.8 mW. The lanes add a third of their
power, and the top's logic runs 88/64 times as often. The static drop of both
levels added stays at most 0.194% (VSS, 2.33 mV), within the 3% of the
specification (run record *Release 1.5 sign-off*). ``make GRADE=l8 views`` writes every
pin's position in ``build/l8/views/ste_top_l8/ste_top_l8_pins.txt``.

The grade's views are named after its sign-off levels, so that the two grades'
files never mix: ``ste_top_l8.lef``, ``ste_top_l8_{slow,typ,fast}.lib``,
``ste_top_l8.gds``, ``ste_top_l8.v``, ``ste_top_l8_*.spef`` and
``ste_top_l8_{func,shift}.sdc`` in ``build/l8/views``, with the partition's
under ``ste_track_l8``. The cell inside them is still ``ste_top``, so a chip
instantiates either grade by the same name and picks the grade by the files it
reads. The committed LEF and Liberty views of the grade are in ``views/l8``,
and those of the base grade stay in ``views``. The grade is built and signed
off with

.. code-block:: sh

   make signoff-l8

which builds the grade's copy of the source in ``build/l8/src`` (the frozen
RTL with ECO 1's patches and ``grades/l8/rtl.patch``), both levels to GDS, the
views, the sign-off of ``ste_track_l8`` and ``ste_top_l8``, and the same own
checks as ``make signoff``, plus the full-frame rate simulation. Any target of
the base grade runs for the eight-lane grade with ``GRADE=l8``.

Spare cells
-----------

From release 1.5 on, both levels of the eight-lane grade carry groups of
spare cells for fixes made in metal alone (specification, section Spare
cells). The partition has 38 groups and the top 65, each 257.6 um2 with two
scan flops with reset, a mux, two NAND2, two NOR2, an XOR2, an A21OI, an
O21AI, two inverters, a buffer and a tie-low and a tie-high cell. Every
register of either level lies within 150 um of a group's flop on its own
clock (``clk_core``, or ``clk_axi`` for the two groups beside the register
file; the pass-through bus has none). Two neighbouring groups can build a
qualified enable, a changed reset value, a sticky status bit or a 2-bit
counter.

The flops are on the scan chains with ``SE`` on ``scan_en``, so a block
fixed in metal stays full scan. Their clocks are wired, and a fix changes
only D (tied low) and the gates' inputs (tied to the group's tie cells).
``RESET_B`` stays tied high, since every register of the block resets
through its D input. ``make GRADE=l8 spare-report`` lists every group with
its place and clock and every cell with its pins and what each is tied to,
and it is where a fix starts.

A metal-only fix is judged by the same ``make signoff-l8``, with the
sign-off's frozen check set to ``keep = ["base_layers"]`` against the
released database, so that every cell, fill included, stays in its released
place. The fix regenerates the list of unused spare cells (``make GRADE=l8
spare-exceptions-update``), which the sign-off compares with the routed
levels, and its equivalence maps each new register onto the spare flop it is
built on. The chip sees no change at the ports from the spares: the views
carry them as ordinary cells, and they draw leakage and clock-pin power only.

ECO 2 (release 1.6)
-------------------

Release 1.6 is release 1.5's routed eight-lane top with one functional ECO
made in metal alone. It adds ``STATUS[2]`` ``RESULT_STALL``, which tells a
host that the display side has held results back long enough to slow the
block, and moves ``ID`` to 0x53544503 (interface specification, sections
Configuration registers and Result stall). A driver tells the releases apart
by ``ID``: only 0x53544503 carries the flag. Release 1.5 of the eight-lane
grade and the base grade read 0x53544502 and release 1.2 0x53544501, and all
of them read ``STATUS[2]`` as 0. A host that reads neither ``ID`` nor
``STATUS[2]`` sees release 1.5's behaviour on every port.

No port, pin, clock, cell or base layer changes, and the partition is release
1.5's. The ECO changes the masks of Metal1 to Metal4 and Via1 to Via3 only.
Every cell, fill included, keeps its release 1.5 master and place, and Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 1.5's, which the
sign-off's frozen check proves against release 1.5's routed DEF. The top's LEF
is unchanged but for its header line. Its Liberty views are written again
from the ECO'd layout, and their arcs pass the check against flat timing. The top's worst setup and hold
stay +0.213 and +0.068 ns.

ECO 3 (release 1.7)
-------------------

Release 1.7 is release 1.6 with one more functional ECO, made in metal alone
at both levels of the eight-lane grade. A kernel whose reference energy is
below a fixed floor contributes no log-likelihood, so a kernel in an anechoic
or shadowed region no longer gives a random peak or pulls its neighbours'
results. ``ID`` reads 0x53544504 (interface specification, sections
Normalization and log-likelihood and Configuration registers). A driver tells
the releases apart by ``ID``, and only 0x53544504 carries the floor. Release
1.6 reads 0x53544503 and has the stall flag without the floor, and the base
grade and releases 1.4 and 1.5 of the eight-lane grade read 0x53544502.

The floor is a constant, and no register sets or disables it. A programmable
floor needs a base-layer revision, because the pins and their order are
frozen at both levels.

At the centre of a shadow three lines wide and three kernels deep, a kernel
and all four of its neighbours lie below the floor. Its result has a peak
score ``F[b]`` of 0, with ``EDGE`` set and a displacement that measures
nothing (interface specification, section Peak search and subsample fit). ``STRAIN_VALID``
depends on the kernel index alone, so it is still set on the strains whose
eight-kernel window holds such a result, although those strains carry no
meaning. A host must therefore:

* set ``MINIMUM_SCORE`` to at least 1, so that every result with
  ``F[b] = 0`` carries ``LOW_SCORE``
* discard the strain of every kernel whose window, the kernel itself and the
  seven before it on its line, holds a result with ``F[b] = 0``

The displacement of such a result measures nothing either. Clearing
``STRAIN_VALID`` in logic is left to a base-layer revision. A weak but
coherent echo below the floor loses its own vector as well, and its result
then comes from its neighbours alone.

No port, pin, clock, register, cell or base layer changes. Release 1.7
changes five masks against release 1.6, the union of the layers changed at
the two levels: Metal1, Via1, Metal2, Via2 and Metal3. Release 1.6 changed
Metal1 to Metal4 and Via1 to Via3 against release 1.5. Every cell, fill
included, keeps its master and place, and Via3 and every layer above it are
release 1.6's, which the sign-off's frozen check proves at each level against
the level's previous routed DEF. The partition's LEF is release 1.5's but for
its source line, and its Liberty views are written again from the ECO'd
layout.

The grade's make now builds release 1.7. ``make signoff-l8`` signs off
``ste_track_l8_eco3`` and ``ste_top_l8_eco3``, and the top reads the ECO'd
partition's abstract, timing views and GDS. The make variables choose
release 1.6's own layouts and sign-off configurations instead:

.. code-block:: sh

   make signoff-l8 FINAL_ste_track_l8=build/l8/ste_track_l8 \
       SIGNOFF_ste_track_l8=ste_track_l8 \
       FINAL_ste_top_l8=build/l8/ste_top_l8_eco2 \
       SIGNOFF_ste_top_l8=ste_top_l8_eco2

Release 1.7 is signed off by its record run on 95a24b7 and its release run
on the release commit (run record of release 1.7).

What is signed off
------------------

Release 1.7 is the eight-lane grade with ECO 3, and it is signed off. Its
record run (``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of
95a24b7) and its release run (``SIGNOFF_FLAGS=--release`` on a clean checkout
of the release commit) each ended ``SIGNOFF PASS`` at both
``ste_track_l8_eco3`` and ``ste_top_l8_eco3`` (setup +0.620 ns and hold +0.073
ns in the partition, +0.213 and +0.068 ns at the top), with the frozen checks
and the outline goals met, and every one of the project's own checks and the
full-frame rate passed in the same run. The open aims are release 1.6's,
listed below and in the release notes, section Release 1.7.

Release 1.6 is the eight-lane grade with ECO 2, and it is signed off. Its
record run (``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of
277270d) and its release run (``SIGNOFF_FLAGS=--release`` on a clean checkout
of b104f56, the release commit) each ended ``SIGNOFF PASS`` at both
``ste_track_l8`` and ``ste_top_l8_eco2`` (setup +0.213 ns and hold +0.068 ns
at the top, +0.622 and +0.073 ns in the partition, over every mode and
corner), with the frozen check and the outline goals met, and every one of the
project's own checks and the full-frame rate passed in the same run. The
trunk report is clean at both levels, and flat timing of the top with its four
partitions passes ``func`` and ``shift`` at the slow and fast corners. One aim
that no check measures is still open and is listed with the release's open
items (release notes, section Release 1.6): the top's global route overflows
after repair at 65 gcell edges by 71 tracks (``signoff/pending``, row
``l8_top_global_route_overflow``), and its detailed route closes with no
violation. Releases 1.5 (2963644) and 1.4 (08e841d) were signed off by their
own record and release runs in the same way.

Release 1.3, the base grade, is commit 5f21d57, and ``make signoff`` on the
release 1.6 commit still ends ``SIGNOFF PASS`` at ``ste_track`` and the ECO'd
top ``ste_top_eco1`` (setup +0.378 ns and hold +0.070 ns at the top, +0.658
and +0.122 ns in the partition), with release 1.3's layouts and views and
every own check passing, so the base grade is signed off too. Its open aims
are the ``signoff/pending`` rows ``partition_utilization`` (53.3% against the
53% aim), ``top_global_route_overflow`` (49 gcell edges by 50 tracks after
repair), ``eco1_worst_path`` (+0.37752 ns after ECO 1 against +0.37826 ns in
release 1.2) and ``eco1_flat_hold`` (+0.030 ns against +0.032 ns).

Sign-off judges the views only by comparing the committed LEF and Liberty
files with freshly built ones. The views' clock-to-output arcs, the SDC views
and the GDS as a macro in a chip are not judged by it.
