ECO 1 on the routed top
=======================

ECO 1 adds ``SCORE_THRESHOLD`` and the ``LOW_SCORE`` flag (specification,
section Score threshold) to release 1.2's routed top, with the partition and
every pin unchanged. The RTL, bench and model changes are the patches in
``eco/``. The ECO is the stages ``eco1-compare``, ``eco1-route`` and
``eco1-gds`` of make, which start from ``build/ste_top/final.odb`` as the
frozen scripts rebuild it. The figures below come from the layout that the
record run of release 1.3 rebuilt (:doc:`release_1_3`), unless a paragraph
names a trial.

Netlist comparison
------------------

``make eco1-compare`` compares the patched RTL's synthesis (frozen script,
9,981 logic cells and 2,834 flops against 9,677 and 2,758) with release 1.2's
routed netlist. Each register input, clock-gate enable, output and macro
input is a point, and each point's cone is simulated in both netlists from
the same 16,384 random values of registers, inputs and macro outputs, with
``scan_en`` held at 0. Cones that differ in structure but not in value are
proved equal by a combinational equivalence check of the two cones
(``yosys-abc``'s ``cec``).

.. code-block:: text

   971 points of other structure proved equal by a combinational check of their cones
   changed points that only the proof found: register:u_registers.axi_bresp\[1\]$_DFFE_PP_/D
   points compared 5636, unchanged 5616, changed 20, added 76, removed 0
   registers added 76, removed 0

The 20 changed points are the read data ``axi_rdata[11:0]``, the read and
write responses ``axi_rresp[1]`` and ``axi_bresp[1]``, the held-address flag
``held_mapped``, the register clock gate's enable, and bit 12 of the four
result queue entries, whose first word's bit was a constant 0. The write
response differs only for a write to 0x018 whose address comes in the cycle
of the write, which the random values missed and the proof found. The 76
added registers are those of the specification's table.

The patch copies the new netlist's cells for each changed or added point
down to nets that the routed netlist already has: 166 nets are taken from the
routed top, 128 of them with equal structure and 38 of other structure after
a proof (11 candidates were refused by the proof and their cells copied).
This gives the ECO's own counts, from which the goals of the sign-off
configuration were written before the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Goal
   * - Cells copied: registers, logic
     - 76, 255
     - 
   * - Tie cells (one a register, as the flow gives), clock leaf buffers (at
       most one for eight registers), input buffers (inputs read for the
       first time)
     - 76, at most 10, 3
     - 
   * - Cells added
     - 420 and half again for repair
     - ``cells_added`` at most 630
   * - Cells retired: the replaced logic of the 20 points (53) and the hold
       buffers on their old nets (26 delay cells)
     - 79
     - ``cells_removed`` at most 79
   * - Start cells moved
     - 0
     - ``cells_moved`` at most 0
   * - Nets that the patch touches
     - 654
     - ``nets_rerouted`` at most 1,635, with one and a half times as many
       again for neighbours that the router moves

The retired cells are named under ``except`` in the frozen table.

Patch, placement and clocks
---------------------------

The new registers keep their synthesized output net names, by which the
sign-off's equivalence pairs registers. Every other new cell and net carries
the prefix ``eco1_``. Fill is removed, the new cells start at the mean place
of what they connect (registers among their clock leaf's registers), and the
legalizer moves only them, with every start cell locked.

.. code-block:: text

   cells retired 79, nets left empty and removed 79
   registers added 76, logic cells added 255, tie cells added 76
   pins moved to the new logic 20
   registers on existing leaf nets 67, new leaf buffers 9
   registers stitched into chains 76
   legalizing: mean shift 29.29 um, largest 164.03 um, start cells moved 0
   input buffers added 3

Of the 76 registers, 67 hang on an existing leaf of their clock gate's tree
with fewer than eight sinks within 100 um, and 9 new leaf buffers take the
rest (eight ``sg13g2_buf_2`` and one ``sg13g2_buf_4`` beside the leaf buffer
they copy, on that buffer's input net, which stays within eight loads). Chain
64 (``clk_axi``) grows from 80 to 95 flops and the ``clk_core`` chains reach
185 to 208, all within 250. ``make scan-sim`` shifts every chain with the new
flops in.

Route
-----

Only the touched signal nets lose their wires, and they are routed again on
Metal2 and Metal3, below the trunk layers. Untouched clock trunks are held as
fixed metal in every detailed route and get their own wiring back after it,
and the five touched trunks (the inputs of the new leaf buffers) keep their
wiring and get via stacks to their new pins. Repair of slew, setup and hold
runs with every start cell and untouched net under ``dont_touch``, to a setup
margin of 0.40 ns, so that the ECO's own paths stay clear of the top's worst.

.. code-block:: text

   touched nets 654, of them trunk nets 5
   untouched trunks that the repair's route moved and that went back to their wiring 48
   trunk pins redrawn as via stacks 9
   router violations 0
   antenna violations 0

Repair added 184 cells (60 hold delay cells and buffers, 55 rebuffers, 43
fanout buffers, 23 slew buffers and 3 capacitance buffers) beside the 419 of
the patch, and removed 7 of the patch's buffers. The patch's cells by kind:

.. code-block:: text

   sg13g2_sdfrbpq_1 76   sg13g2_tiehi 76      sg13g2_a22oi_1 55   sg13g2_o21ai_1 40
   sg13g2_nand2_1 33     sg13g2_inv_1 30      sg13g2_and2_1 16    sg13g2_buf_2 14
   sg13g2_a21oi_1 13     sg13g2_nor3_1 11     sg13g2_a21o_1 10    sg13g2_nor2_1 7
   sg13g2_or2_1 6        sg13g2_nand3_1 5     sg13g2_a221oi_1 4   sg13g2_buf_1 4
   sg13g2_nor2b_1 4      sg13g2_nand3b_1 3    sg13g2_and3_1 2     sg13g2_inv_2 2
   sg13g2_nand2b_1 2     sg13g2_and3_2 1      sg13g2_and4_1 1     sg13g2_buf_4 1
   sg13g2_nand2_2 1      sg13g2_nand4_1 1     sg13g2_nor3_2 1

The repair's cells by kind: 79 ``sg13g2_buf_1``, 37 ``sg13g2_dlygate4sd3_1``,
28 ``sg13g2_buf_2``, 20 inverters, 12 other delay cells and 8 larger
buffers.

The sign-off's frozen check counts 596 cells added, 79 removed, 0 moved and
1,349 nets rerouted. ``make eco1-rerouted`` compares the wiring of the two
DEFs and names 1,350 nets: 596 new, 79 removed, 235 touched nets of the start
rerouted, and 440 untouched nets that the router moved to make room (428
signal nets and 12 clock nets that drive gates or registers, none of them a
trunk).

The global route of an ECO is incremental and keeps no figure of the whole
top, so the overflow is compared by a fresh global route of the start and of
the ECO'd top, with the flow's layers and adjustments (``make
eco1-congestion``): 163 gcell edges over against 167 at the start. The
flow's own figure for release 1.2, 49 edges after its repair, comes from a
global route with repair between its rounds, which a routed database cannot
repeat.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Sign-off setup, worst: the read of boundary bank 3 (ns)
     - +0.37826
     - +0.37752
   * - Sign-off hold, worst (ns)
     - +0.07003
     - +0.07002
   * - Flat setup, worst, func at slow (ns)
     - +0.340
     - +0.339
   * - Flat hold, worst, func and shift at fast (ns)
     - +0.032
     - +0.030
   * - Kernel period (cycles)
     - 88
     - 88
   * - Placed cells of the top's own
     - 18,683
     - 19,200
   * - Cell area (um2)
     - 328,568
     - 337,393
   * - Wire length (um)
     - 2,156,327
     - 2,224,906
   * - Power, sign-off, whole block (mW)
     - 111.31
     - 111.32
   * - Power of the top's own cells, func / shift at 25 MHz (mW)
     - 15.15 / 19.26
     - 15.16 / 19.56
   * - Static drop, sign-off top alone
     - 0.108%
     - 0.108%

The power figures rest on the SRAMs' Liberty tables for their share and are
estimates there. Shift power rose by 0.30 mW, most of it the 76 new scan
flops shifting random data. The flat hold falls 2.2 ps on a path that the ECO
does not touch (``scan_in[70]`` into ``u_peak.previous[3]``): the 76 new
registers move the registers' mean clock arrival, from which the port
budgets count, by 0.7 ps, and the router's moves of untouched nets beside the
scan input's long net take 1.2 ps off its delay. The ECO's repair is held to
the touched nets, so it cannot pad that path. An earlier route, with the
touched trunks rerouted and before the trunk report was mended, had +0.040
ns. Both misses stand in ``signoff/pending``.

Trials
------

Each trial below is a whole ECO, judged by the sign-off groups ``slack``,
``electrical``, ``equiv``, ``structure``, ``parasitics`` and ``frozen``, the
trunk report and the fresh global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - New register names with the prefix
     - Equivalence paired none of the 61 ``clk_core`` registers and failed
       bit 12 of the result queue: registers are paired by their output
       nets' names
   * - Names written unescaped
     - 36 pins undriven for the sign-off's reader, 252 nets without
       parasitics: the database keeps the brackets of escaped names escaped
   * - ``test_mode`` held at 0 in the comparison
     - 12 registers differed in equivalence, which leaves ``test_mode`` free:
       a reset net equal only in functional mode had been reused
   * - Clock leaves without a check of the parent's load
     - One leaf's input net at 9 loads (limit 8)
   * - Unread inputs taken straight from the port
     - ``port_buffers`` failed on ``axi_wdata[6]``, ``[7]`` and
       ``axi_awaddr[4]``
   * - Repair after the detailed route left out
     - Two pins at 1.154 ns of slew on a net that gained a load
   * - Setup margin 0.05 ns
     - ``res_ready`` into bit 12 of the result queue at +0.258 ns
   * - Touched nets on every layer
     - Bank 3 read -3.5 ps: new wires beside the launch clock's trunks
   * - Touched nets below the trunks
     - Bank 3 read +3.0 ps, but 182 trunk faults (touched trunks routed on
       Metal3) and, once those were kept on the trunk layers, 5 faults on
       trunks that the router moved
   * - Moved trunks put back to their wiring
     - Trunk report clean, bank 3 read -0.9 ps
   * - Untouched trunks held in every route
     - Bank 3 read -0.6 ps, but two faults at a touched trunk's redrawn pin
   * - Touched trunks keep their wiring (adopted)
     - Trunk report clean, bank 3 read -0.7 ps
   * - Untouched nets beside the 20 worst paths held as well
     - 39 pins of new cells had no access, no route
   * - Holding every untouched net
     - 184 pins had no access, no route
   * - New cells without padding, two sites, four sites (adopted)
     - Fresh global route 221, 185 (on the adopted route), 163 gcell edges
       over, against 167 at the start
   * - Fill supplies after the patch's global connect
     - ``grid`` failed: 173,610 fill pins on no net, since the route stage
       left ``dont_touch`` on the supplies; cleared before saving

What is still open
------------------

The read of boundary bank 3 is 0.7 ps short of release 1.2's slack, though
no cell or wire of it changed: the new wires and the router's moves of
untouched nets change the coupling on its clock nets, and the SRAM is clocked
0.3 ps later. Flat hold is 2.2 ps under release 1.2's, on a path that the ECO
does not touch. Both stand in ``signoff/pending``. The fresh global route is
not the flow's figure, and its count moved by tens of edges between trials
whose netlists differ by a few buffers. The mutation check's three survivors
(a lost reset of the dispatcher's frame copy, which the first beat always
reloads before any reader; the reset value of the scheduler's boundary
count, which the first frame overwrites; the register file's clock gate held
open) change no output that the bench can see, and the bench's two new
checks (unmapped writes in both orders, a held-up result stream) kill the
other two survivors of the first draw.
