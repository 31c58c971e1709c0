Release 1.7 sign-off: ECO 3
===========================

Release 1.7 is release 1.6 with ECO 3, a reference-energy floor in the
eight-lane partition and ``ID`` 0x53544504 at the top, made in metal alone at
both levels on their spare cells (specification, section ECO 3; interface
specification, section Normalization and log-likelihood). A kernel whose ``Er`` lies below 1024
gives ``llr = 0`` at all 64 lags. Every base layer, port, pin and clock
trunk of both levels stays as released. The figures come from ``make
signoff-l8`` on clean checkouts with an empty build folder and four threads,
unless the text names another run.

Recorded run
------------

``make signoff-l8 SIGNOFF_FLAGS=--record`` on a clean checkout of 95a24b7
with an empty build folder took 68.9 minutes. It rebuilt release 1.5's
partition and top and release 1.6's ECO'd top byte for byte (their DEFs equal
release 1.6's release run's), applied ECO 3 at both levels, and signed off
``ste_track_l8_eco3`` and ``ste_top_l8_eco3``. Both passed with the
die-area goals, ``bench_kernel_cycles``, the zero-cell goals and the frozen
checks, the top's ``levels`` check passed on the ECO'd partition's run,
every one of the project's own checks passed, every planted case failed as
planted, and the full-frame rate passed (1,048,576 cycles a frame, 114.4
frames/s). ``runs/signoff.csv`` holds the figures of this run, and the views
and spare lists that it built equal the committed ones.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 66 s
   PASS  frozen       12 of 12 items passed, 254 s
   PASS  slack        30 of 30 items passed, 413 s
   PASS  bench        7 of 7 items passed, 476 s
   PASS  lvs          10 of 10 items passed, 501 s
   PASS  gatesim      8 of 8 items passed, 643 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  mutants      10 of 10 items passed, 756 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=18894 die_area_um2=1.0951e+06 cell_area_um2=4.1473e+05 power_mw=29.66 setup_slack_ns=0.62018 hold_slack_ns=0.072693
   SIGNOFF PASS ste_track_l8_eco3: 31 passed; not applicable: levels, faults, record

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  frozen       14 of 14 items passed, 90 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  lvs          12 of 12 items passed, 400 s
   PASS  bench        17 of 17 items passed, 764 s
   PASS  drc          3 of 3 items passed, 886 s
   PASS  gatesim      24 of 24 items passed, 901 s
   PASS  mutants      9 of 9 items passed, 923 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_kernel_cycles=64 synth_cells=10463 die_area_um2=7.0908e+06 cell_area_um2=3.671e+05 power_mw=137.36 setup_slack_ns=0.21275 hold_slack_ns=0.068228
   SIGNOFF PASS ste_top_l8_eco3: 32 passed; not applicable: faults, record

The partition's setup is 1.3 ps under release 1.5's +0.621496 ns and its hold
0.01 ps under +0.072703 ns, and the top's setup and hold are release 1.6's
to the femtosecond, all within the 5 ps that the release allows.

Release runs
------------

The release commit is 786fd1f. Against 95a24b7 it adds the documents of the
record run, the rows of ``runs/signoff.csv`` that the record run wrote, the
pictures and their make target, the pending row's text, and the checker of
the normalizer's ``llr`` clock gate with its mutant's patch and make row. The
checker is compiled only by make's own targets, so the sign-off's bench, the
RTL and every layout script are as in the record run.

* ``make signoff-l8 SIGNOFF_FLAGS=--release`` on a clean checkout of 786fd1f
  (61.2 minutes) passed ``ste_track_l8_eco3`` (32 checks, the record among
  them) and ``ste_top_l8_eco3`` (33), with every own check, every planted case
  and the frame rate (1,048,576 cycles a frame). Its DEFs and GDS of both ECO'd
  levels and of release 1.5's partition are byte for byte the record run's,
  and release 1.5's and release 1.6's top DEFs, which the ECOs start from,
  are byte for byte those of release 1.6's release run. ``eco3-survivors``
  killed the ``llr`` clock enable mutant in this run.
* The base grade's ``make signoff SIGNOFF_FLAGS=--release`` on a clean
  checkout of 786fd1f (26.7 minutes) passed ``ste_track`` (31) and
  ``ste_top_eco1`` (33) with every own check, and its three routed DEFs and
  the two GDS are byte for byte release 1.3's.
* The landing check (``.ci/run`` with an empty ``HOME``) passed on 786fd1f in
  13.7 minutes, with ECO 3's lock, design, bench and cases check and the
  early sign-off of both ECO'd levels' syntheses.

.. code-block:: text

   SIGNOFF PASS ste_track_l8_eco3: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ste_top_l8_eco3: 33 passed; not applicable: faults

The record run was not repeated on 786fd1f itself: the release run's record
check compared the release commit's figures with the rows that the run on
95a24b7 wrote, and they agree.

Connection tables
-----------------

The partition's table (``eco/eco3/connections_track.txt``) has 10 rows on
group 23, 44 um from the normalizer's zero-flag logic. The flag's last gate
``_30991_`` (``nand4``) reads on input C the net ``_15574_``, which is low
when ``er`` is 0. That input moves to ``eco3_er_above_floor``, low when
``er`` is below 1024 or 0, which is the same as below 1024:

.. code-block:: text

   spare_23_nor2_0/A                         spare_23_hi                      u_normalizer.scaled0[10]
   spare_23_nor2_0/B                         spare_23_lo                      u_normalizer.scaled0[11]
   spare_23_nor2_0/Y                         -                                eco3_er_bits_11_10_clear
   spare_23_inv_0/A                          spare_23_hi                      _15574_
   spare_23_inv_0/Y                          -                                eco3_er_zero
   spare_23_a21oi_0/A1                       spare_23_hi                      _15573_
   spare_23_a21oi_0/A2                       spare_23_lo                      eco3_er_bits_11_10_clear
   spare_23_a21oi_0/B1                       spare_23_hi                      eco3_er_zero
   spare_23_a21oi_0/Y                        -                                eco3_er_above_floor
   _30991_/C                                 _15574_                          eco3_er_above_floor

``_15573_`` is the existing ``nor3`` of ``er[14:12]``, part of synthesis's
zero test of ``er``, so three spare cells build the floor. The plan moves the
flag's D pin onto the new gate. The D net ``_15575_`` is routed on Metal3 and
Metal4, so cutting it would change Metal4 and Via3, while ``_15574_`` has
Metal2 and Metal3 only. Taking the term into the last gate's input keeps the
change within the aim, and the flag's next state is the same function.

The top's table (``eco/eco3/connections_top.txt``) has 13 rows on the two
``clk_axi`` groups by the read data registers. ``ID`` bits [2:0] go from 011
to 100. The read multiplexer has no ``ID``-select net, and ECO 2 formed its
term inside ``spare_23_a21oi_0``, so ``spare_23_nand2_0`` rebuilds the select
(``eco3_id_selected_n``) from ECO 2's address terms ``eco2_id_mapped``
(address mapped and bit 4 clear) and ``eco2_index_even_low`` (bits 3 and 2
clear):

.. code-block:: text

   spare_23_nand2_0/A                        spare_23_hi                      eco2_id_mapped
   spare_23_nand2_0/B                        spare_23_lo                      eco2_index_even_low
   spare_23_nand2_0/Y                        -                                eco3_id_selected_n
   u_registers.axi_rdata[0]$_SDFF_PP0_/D     eco2_read_data0                  net7295
   spare_23_inv_0/A                          eco2_read_data0_n                net7268
   spare_23_inv_0/Y                          eco2_read_data0                  eco3_read_data1_old_n
   spare_23_a21oi_0/B1                       net7295                          eco3_read_data1_old_n
   spare_23_a21oi_0/Y                        eco2_read_data0_n                eco3_read_data1
   u_registers.axi_rdata[1]$_SDFF_PP0_/D     net7268                          eco3_read_data1
   spare_29_mux2_0/A1                        spare_29_hi                      eco2_read_data2_n
   spare_29_mux2_0/S                         spare_29_lo                      eco3_id_selected_n
   spare_29_mux2_0/X                         -                                eco3_read_data2_n
   spare_29_o21ai_0/B1                       eco2_read_data2_n                eco3_read_data2_n

Bit 0 returns to its old D net ``net7295``, and ECO 2's two nets of the
``ID[0]`` term are removed. ECO 2's ``inv_0`` and ``a21oi_0`` of group 23
clear bit 1 under the select, and group 29's ``mux2_0`` gives ECO 2's
``o21ai_0`` a 0 (its ``A0`` stays on the group's low tie) in place of the
old D net's complement, so that bit 2 reads 1 under the select. Two spare
cells are new at the top and every cell that ECO 2 used stays in use.

Choice of spares
----------------

``make GRADE=l8 eco3-candidates`` reads each level's start before its table
is written, release 1.5's routed partition and release 1.6's ECO'd top. Hold
on the new partition path is read there:

.. code-block:: text

   normalizer: 5 cells around (747.8, 546.2) um
     group clock      distance  flop clock arrival against the mean (slow, ns); gate outputs without access
     23    clk_core     44.4 um  spare_23_sdfrbp_0 -0.040, spare_23_sdfrbp_1 -0.040; every output has access
     24    clk_core    107.7 um  spare_24_sdfrbp_0 -0.139, spare_24_sdfrbp_1 -0.139; every output has access

   tapped nets: wire layers, worst setup slack (slow) and hold slack (fast) through each, ns
     u_normalizer.scaled0[10]           Metal2,Metal3          setup    6.717  hold    0.126
     u_normalizer.scaled0[11]           Metal2,Metal3          setup    6.763  hold    0.125
     _15573_                            Metal2                 setup    6.784  hold    0.154
     _15574_                            Metal2,Metal3          setup     6.68  hold    0.154
     _15575_                            Metal3,Metal4          setup    3.104  hold    0.119
     _15569_                            Metal2                 setup    4.361  hold    0.222

   endpoints: worst setup slack (slow) and hold slack (fast), ns, and the worst hold path
     u_normalizer.zero1$_DFF_P_/D                 setup    3.104  hold    0.119
       u_normalizer.cross0[28]$_DFF_P_/Q _27291_/A _27291_/Y _30991_/D _30991_/Y u_normalizer.zero1$_DFF_P_/D

The flag's worst hold path passes two gates. The new paths pass three, from
``er[10]`` and ``er[11]`` through the ``nor2``, the ``a21oi`` and the
``nand4``, and from ``er[14:12]`` through the existing ``nor3``, the
``a21oi`` and the ``nand4``, so neither can be the shortest into the flag,
and none of the tapped nets has a wire above Metal3. At the top:

.. code-block:: text

   registers: 3 cells around (1289.2, 2121.2) um
     group clock      distance  flop clock arrival against the mean (slow, ns); gate outputs without access
     29    clk_axi      55.2 um  spare_29_sdfrbp_0 -0.194, spare_29_sdfrbp_1 -0.186; spare_29_a21oi_0/Y
     23    clk_axi      68.8 um  spare_23_sdfrbp_0 -0.207, spare_23_sdfrbp_1 -0.207; every output has access

   tapped nets: wire layers, worst setup slack (slow) and hold slack (fast) through each, ns
     eco2_id_mapped                     Metal2,Metal3          setup    5.918  hold      0.1
     eco2_index_even_low                Metal2,Metal3          setup    6.937  hold   -0.027
     eco2_read_data2_n                  Metal2,Metal3          setup    5.186  hold   -0.107
     net7268                            Metal2                 setup    5.249  hold   -0.146
     net7295                            Metal2,Metal3          setup    5.574  hold   -0.205

Group 29's ``a21oi_0`` output still has no access, so bit 2 takes its
``mux2_0``. The top's slacks are the layout flow's reading with its margins
on the read paths, as in release 1.6's record, where the sign-off reads the
same paths with positive hold.

The ECO stage
-------------

``flow/eco3/apply.tcl`` runs at each level on the start that the run rebuilt
byte for byte. It starts an incremental global route, applies the table, and
checks every pin's old net and every touched net's driver. A net that only
gains pins keeps its wires, and the router adds the new branch. A net that
loses a pin is cut back from that pin to the nearest junction or remaining
pin (``flow/eco3/branches.tcl``), tie nets that lose pins lose their wires
and are routed again whole, and nets left with no pin are removed. Touched
nets route on Metal2 and Metal3. Held as fixed metal are the clock trunks,
the nets of the 20 worst setup and hold paths, and every untouched net with a
wire on Metal4 or above within 20 um of a touched net's cells. The stage
checks that no cell was added, removed, resized or moved and that the chains
keep their flops and order, and it takes under a minute at either level.

.. code-block:: text

   ste_track_l8_eco3
   connection rows 10, renames 0, touched nets 9
   touched nets kept 3, cut back 0, cut to nothing 1, routed again whole 2, new 3, removed 0
   held nets: clock trunks 287, nets of the 20 worst setup and hold paths 97, nets with wires on Metal4 or above in the window 150
   router violations 0
   antenna violations 0

   ste_top_l8_eco3
   connection rows 13, renames 0, touched nets 15
   touched nets kept 2, cut back 0, cut to nothing 3, routed again whole 4, new 4, removed 2
   held nets: clock trunks 347, nets of the 20 worst setup and hold paths 301, nets with wires on Metal4 or above in the window 159
   router violations 0
   antenna violations 0

Every net that lost a pin had two pins, so each cut removed the whole wire
back to the driver (``_15574_`` in the partition, ``net7268``, ``net7295``
and ``eco2_read_data2_n`` at the top), and the router drew each net's new
branch from there. No net lost a pin on a branch with other pins beyond it,
so this release does not exercise a partial cut.

``make GRADE=l8 eco3-changes`` compares each level's final DEF with its start
and gives the union of the changed layers:

.. code-block:: text

   ste_track_l8_eco3
     nets with changed wiring 9: touched and rerouted 6, new 3, removed 0, untouched and moved by the router 0
     layers changed: Metal1 Metal2 Metal3 Via1 Via2
       _15573_                              kept     7 of 7 start shapes kept, 0 redrawn, 15 added
       u_normalizer.scaled0[10]             kept     22 of 28 start shapes kept, 6 redrawn, 17 added
       u_normalizer.scaled0[11]             kept     27 of 28 start shapes kept, 1 redrawn, 9 added
   ste_top_l8_eco3
     nets with changed wiring 15: touched and rerouted 9, new 4, removed 2, untouched and moved by the router 0
     layers changed: Metal1 Metal2 Metal3 Via1 Via2
       eco2_id_mapped                       kept     11 of 11 start shapes kept, 0 redrawn, 6 added
       eco2_index_even_low                  kept     23 of 24 start shapes kept, 1 redrawn, 10 added
   union of changed layers: Metal1 Via1 Metal2 Via2 Metal3
   beyond the aim (Metal1 Metal2 Metal3 Via1 Via2): none

Both levels change Metal1 to Metal3 and Via1 to Via2 only, so release 1.7
changes five masks against release 1.6 and meets the aim. No untouched net
moved at either level. The kept nets keep their start wiring except where a
new branch joins: the router redrew 6 of ``scaled0[10]``'s 28 start shapes,
1 of ``scaled0[11]``'s and 1 of ``eco2_index_even_low``'s 24, all on Metal2
and Metal3 beside the junction. That is short of "keeps its wires" word for
word, and it changes no layer beyond the aim.

.. image:: ste_track_l8_eco3_region.png
   :width: 320

The picture shows the partition's touched region (``make GRADE=l8
eco3-picture``) with the touched nets' wires and group 23's used cells
marked. ``runs/ste_top_l8_eco3_region.png`` shows the top's.

The frozen checks
-----------------

Both levels keep ``ports``, ``clock_tree``, ``base_layers``, ``pins``,
``pin_order`` and ``outline`` against their start's routed DEF, with no
``except``, and hold ``Via3``, ``Metal4`` and every layer above unchanged
(``layers`` names the layers above the change, since the check holds every
layer that it names):

.. code-block:: text

   ste_track_l8_eco3: PASS  frozen       12 of 12 items passed
     ports, clock_tree, base_layers, pins, pin_order, outline: 0 changes
     layer/Via3, layer/Metal4, layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1: 0 changes
     figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

   ste_top_l8_eco3: PASS  frozen       14 of 14 items passed
     ports, clock_tree, base_layers, pins, pin_order, outline: 0 changes
     layer/Via3 to layer/TopMetal2 (eight layers): 0 changes
     figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

The sign-off counts the same 9 and 15 nets as the change report.

Hierarchy
---------

The ECO'd partition's abstract, written from its layout by the flow's
abstract step, equals release 1.5's byte for byte. Its hand-off LEF differs
in its source line only (``make GRADE=l8 eco3-lef``), and the planted pin
move fails the comparison (``eco3-lef-case``):

.. code-block:: text

   PASS lef: build/l8/views/ste_track_l8/ste_track_l8.lef equals build/l8/eco3/released/ste_track_l8.lef but for its source line (2747 lines)
   FAIL lef: build/l8/eco3/case/moved_pin.lef differs from build/l8/eco3/released/ste_track_l8.lef in 1 lines besides its source line

Its Liberty views are written again from the ECO'd layout, one corner a
session, and move by at most 0.14 ps. The top's configuration reads the ECO'd
partition's abstract, Liberty and GDS from its own build folder, and its
``levels`` check reads the ECO'd partition's sign-off run through the macro's
``report`` setting. Flat timing and the views' arcs read the ECO'd partition's
netlist and extraction in all four places.

.. code-block:: text

   PASS  levels       1 of 1 items passed
     ste_track_l8: build/signoff/ste_track_l8_eco3/report.json says PASS

Flat timing of the top with the four ECO'd partitions passes in both modes at
slow and fast, worst setup +0.174 ns (``func``, slow) and worst hold +0.057 ns
(fast), as in release 1.6. The views' arcs check finds no optimistic arc at
either level, with a worst margin of +3.6 ps.

Spare reports and the lists of unused cells
-------------------------------------------

The partition's report now lists 3 of its 570 cells as used, and the top's
18 of 975 (16 after ECO 2):

.. code-block:: text

   level ste_track_l8_eco3                   level ste_top_l8_eco3
   groups 38                                 groups 65
   cells 570                                 cells 975
   used 3                                    used 18

   cell spare_23_a21oi_0     sg13g2_a21oi_1   gate at    760.800    514.080 MX   used
     in  A1      _15573_                            driven by _30989_/Y [used]
     in  A2      eco3_er_bits_11_10_clear           driven by spare_23_nor2_0/Y [used]
     in  B1      eco3_er_zero                       driven by spare_23_inv_0/Y [used]
     out Y       eco3_er_above_floor                loads 1 [used]

   cell spare_29_mux2_0      sg13g2_mux2_1    gate at   1294.080   2086.560 MX   used
     in  A0      spare_29_lo                        tie spare_29_tielo_0
     in  A1      eco2_read_data2_n                  driven by spare_29_inv_0/Y [used]
     in  S       eco3_id_selected_n                 driven by spare_23_nand2_0/Y [used]
     out X       eco3_read_data2_n                  loads 1 [used]

The lists of unused cells are regenerated for both ECO'd levels
(``signoff/ste_track_l8_eco3.spares.toml``, 567 cells, and
``signoff/ste_top_l8_eco3.spares.toml``, 957) and compared by the sign-off's
rebuilt check. The planted cases (``make GRADE=l8 eco3-spare-case``) hold
release 1.5's partition list and release 1.6's top list against the ECO'd
levels, and each fails on exactly the cells that its table newly uses:

.. code-block:: text

   FAIL spare_exceptions: signoff/ste_track_l8.spares.toml and build/l8/ste_track_l8_eco3/reports/spares_final.txt differ in 3 names
   signoff/ste_track_l8.spares.toml fails on the 3 spare cells that eco/eco3/connections_track.txt newly uses and on no other name
   FAIL spare_exceptions: signoff/ste_top_l8_eco2.spares.toml and build/l8/ste_top_l8_eco3/reports/spares_final.txt differ in 2 names
   signoff/ste_top_l8_eco2.spares.toml fails on the 2 spare cells that eco/eco3/connections_top.txt newly uses and on no other name

Bench and review runs
---------------------

ECO 3's bench patch plays four new cases from ``tests/cases/eco3`` in the run
``floor``: ``floor`` (kernels at ``Er`` of exactly 1023, 1024, 32767 and
32768, and with one bit of ``er[14:10]`` alone), ``shadow`` (samples 112 to
207 of every line in 5-LSB noise), ``silent`` (every kernel below the floor)
and ``faint`` (two frames for two normalizer mutants). It checks every result
against the patched model, and then the all-zero results and every strain
field by field as received at the ports. The partition level runs
``floor``, ``stalls`` and ``backlog`` beside the workload, and the top level,
which has the twelve runs that a bench may have, plays the same frames at the
end of ``frames``. ``make GRADE=l8 eco3-model-diff`` counts the results that
release 1.6's model gives otherwise:

.. code-block:: text

   Case         Results   Differ    F = 0    Was 0
   faint            128        0        9        9
   floor             64       57        1        0
   shadow            64       42        6        0
   silent            64       64       64        0
   all             1788      163       80        9

The earlier cases come out of the patched generator byte for byte as in
``tests/cases``, whose own check passes in the same run, and the base grade's
and release 1.6's benches read that folder unchanged. On release 1.6's RTL
the floor run fails (``make GRADE=l8 eco3-floor-case``, the planted case):
18 results differ from ECO 3's model before the run stops, and the floor's
assertion fires in the normalizer (``llr 11 for a lag of a kernel below the
floor``).

.. list-table::
   :header-rows: 1

   * - Finding
     - Test or run
     - Result
   * - D31
     - The ``floor`` run on the ``shadow`` case at both levels, on RTL and
       on the ECO'd netlists; interface specification and integration notes
     - Every result and strain as the patched model gives; the all-zero
       results carry ``b = 0``, ``EDGE``, ``d = -2048``, a score of 0 and
       ``LOW_SCORE``; ``bench`` 7 of 7 and 17 of 17, ``gatesim`` 8 of 8 and
       24 of 24
   * - D32
     - ``make GRADE=l8 eco3-cases-check``: the patched model's tests, the
       check of ``tests/cases/eco3`` and of ``tests/cases``, and a planted
       changed result
     - Both folders match their models; the changed result is refused; the
       base grade's bench keeps reading ``tests/cases`` (its ``make
       signoff`` on the release commit passes)
   * - D33
     - Partition sign-off ``bench`` and ``mutants`` of ``ste_normalizer`` on
       ``ste_track_l8_eco3``; the floor assertion in ``make GRADE=l8
       eco3-rtl-checks``
     - 29 of 30 mutants and 19 of 20 in control logic caught; the
       assertion passes in all 13 runs and fires on release 1.6's RTL
   * - D34
     - The ECO stage's route, LVS and DRC of both levels, the change
       report's cut counts
     - 0 router violations; ``lvs`` 10 of 10 and 12 of 12, ``drc`` 3 of 3 at
       both; 4 nets cut to nothing, 6 tie nets routed whole, 2 nets removed
   * - D35
     - The change report's layers at both levels; ``frozen`` with Via3 and
       above held
     - Metal1 to Metal3 and Via1 to Via2 at both levels; ``frozen`` 12 of 12
       and 14 of 14; no untouched net moved
   * - D36
     - None needed
     - The specification gives the frozen pins as the reason
   * - D37
     - Equivalence of the top with ``axi_rdata[2:0]``; the bench's ``ID``
       read
     - ``equiv`` 6 of 6; ``ID`` reads 0x53544504 in every run on RTL and on
       both netlists
   * - D38
     - The top's ``levels`` check with the macro's ``report`` setting
     - Passes on ``build/signoff/ste_track_l8_eco3/report.json``

Mutants at the top are drawn from ``ste_axi_registers`` and the level's own
top module, which the sign-off does not let a configuration keep, and at the
partition from ``ste_normalizer`` and ``ste_track_l8``. The top catches 30 of
30 and 19 of 20 in control logic, the partition 29 of 30 and 19 of 20. Each
survivor has a patch in ``tests/cases`` and a make target that answers it on
a copy of ECO 3's RTL. The record run ran all but the last row, whose
checker came after it (commit 786fd1f) and which the release run runs:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer (make target)
     - Result
   * - Register clock's enable stuck at 1 (ECO 2's survivor), and its
       write terms stuck at 1 (ECO 3's top)
     - The register clock checker in the ``axi`` run (``eco2-survivors``,
       ``eco3-survivors``)
     - Killed: "register clock pulses at an edge without a register write"
   * - Reset value 8 of ``done[BOUNDARY]`` (ECO 2's survivor)
     - Equivalence from the reset at the scheduler's ports, both ways
       (``eco2-survivors``), with the reset value of ``done[LINE0]``, which
       shows, as the planted case
     - Proved alike; the planted case is told apart
   * - Bit 3 of the normalizer's lag count increment inverted (ECO 3's
       partition)
     - Equivalence from the reset at the normalizer's ports, both ways
       (``eco3-survivors``)
     - Proved alike: the count still returns to 0 every 64 lags, and it is
       only compared with 0
   * - The ``llr`` register's clock enable stuck at 1 (ECO 3's partition)
     - The checker ``llr_clock_on_age_14`` of the normalizer's ``llr`` clock
       gate in the ``workload`` run (``eco3-survivors``)
     - Killed: "llr clock pulses at an edge without a lag at age 14". The
       extra loads land while ``llr_valid`` is low, so no port of the
       partition shows them, and the checker holds the clock gate itself to
       one pulse for each lag

Dropping the ``group_active`` term of ECO 2's flag is still not caught: the
proof at the scheduler's ports finds no run that tells the two apart, but no
proof either.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.5's layout (release 1.6's release run on b104f56)
     - Release 1.7 (record run on 95a24b7)
   * - Sign-off setup / hold (ns)
     - +0.621496 / +0.072703
     - +0.620179 / +0.072693
   * - Electrical, router violations
     - 19 of 19, 0
     - 19 of 19, 0
   * - Spare cells used, left
     - 0, 570
     - 3, 567
   * - Scan chains, longest (flops)
     - 16, 221
     - 16, 221, unchanged
   * - Power ``func``: clock network, registers, SRAMs, combinational, total (mW)
     - 4.6953, 14.4466, 3.2841, 7.2338, 29.6598
     - 4.6953, 14.4466, 3.2841, 7.2338, 29.6599
   * - Power ``shift``: the same groups and total (mW)
     - 1.7525, 10.2029, 1.9415, 9.7482, 23.6451
     - 1.7525, 10.2031, 1.9415, 9.7484, 23.6456
   * - Static drop in the partition (sign-off ir)
     - 0.445 mV (0.037%)
     - 0.445 mV (0.037%)
   * - Mutants caught, all / control
     - 90% / 90% (workload alone, every partition module)
     - 29 of 30 / 19 of 20 (``ste_normalizer`` and ``ste_track_l8``)

.. list-table::
   :header-rows: 1

   * - Top level
     - Release 1.6 (record run on 277270d)
     - Release 1.7 (record run on 95a24b7)
   * - Sign-off setup / hold (ns)
     - +0.212755 / +0.068228
     - +0.212755 / +0.068228
   * - Flat timing, setup / hold (ns)
     - +0.174 / +0.057
     - +0.174 / +0.057
   * - Flat timing, ``clk_axi`` setup (func, slow) / hold (fast) (ns)
     - +3.920 / +0.060
     - +3.645 / +0.063
   * - Electrical, router violations
     - 19 of 19, 0
     - 19 of 19, 0
   * - Spare cells used, left
     - 16, 959
     - 18, 957
   * - Scan chains, longest (flops)
     - 80 at the ports, 201
     - 80 at the ports, 201, unchanged
   * - Power ``func``: clock network, registers, SRAMs, combinational (mW)
     - 5.2277, 5.9977, 4.4624, 3.0315
     - 5.2277, 5.9977, 4.4624, 3.0315
   * - Power ``func``, total (mW)
     - 18.7193 (block 137.36)
     - 18.7193 (block 137.36)
   * - Power ``shift``: clock network, registers, SRAMs, combinational (mW)
     - 2.1807, 6.8524, 7.1813, 3.9941
     - 2.1807, 6.8524, 7.1813, 3.9941
   * - Power ``shift``, total (mW)
     - 20.2084
     - 20.2085
   * - Static drop, worst rail of both levels added
     - 0.194% (VSS, 1.88 mV at the top and 0.45 mV in the partition)
     - 0.194% (VSS, 1.881 mV at the top and 0.445 mV in the partition)

Flat timing's ``clk_axi`` setup now ends at ``axi_rdata[2]`` through the new
``mux2`` from ``axi_araddr[2]``, with 3.645 ns to spare, and its hold at
``axi_rdata[0]`` is 3 ps better again, since bit 0 reads its old D net with
its delay cell. Power is the project's report at the typical corner (``make
GRADE=l8 report-power``) with the SRAM figures resting on their Liberty. The
floor adds no power that the workload shows, because no kernel of the
workload lies below it.

What failed on the way
----------------------

* The first full run (``make signoff-l8`` on 0617864, no record) had the
  layouts, ``equiv``, ``frozen``, ``slack``, ``electrical``, ``clocks``,
  ``lvs`` and ``drc`` passing at both levels and every layout check passing,
  but ran the bench of release 1.6 (the bench patch was not yet in), so
  ``bench``, ``coverage``, ``gatesim``, ``power`` and ``ir`` failed on
  ``ID`` 0x53544504, the mutants check refused a ``[[mutants.keep]]`` entry
  for the level's own top module, ``rebuilt`` found the views of release 1.6,
  and the top's ``levels`` check failed because the partition's run did.
  The views were then written again from the ECO'd layouts and committed.
* The sign-off's design check refuses a bench that binds a checker into the
  RTL, so the floor's assertion on the normalizer's terms and the register
  clock checker run in the make target ``eco3-rtl-checks``, with every bench
  run on the RTL, and not in the sign-off's bench.
* The ``llr`` register's clock enable stuck at 1 first survived every run,
  since its extra loads never reach a port, and the proof at the
  normalizer's own ports failed. A checker of that clock gate now kills it.
* The floor checker first fired in the ``reset_rfbus`` run's shift mode,
  where the test enable opens every clock gate. It now rests from the test
  enable to the next reset.
* The candidate report of the top stopped on the clock arrival of
  ``clk_core`` groups near the register file until their clock's mean was
  read too.

Open
----

* ``l8_top_global_route_overflow`` (``signoff/pending``): the top's global
  route overflows after repair at 65 gcell edges by 71 tracks, as in releases
  1.5 and 1.6. ECO 3 routes 24 nets in all with no violation and runs no new
  global route of a whole level.
* The top's worst setup, +0.213 ns, stays 117 ps under release 1.4's, and the
  partition's worst hold, +0.073 ns, 26 ps under (run record of release 1.5).
* Spare flops are held from the clock tree stage on, not before, and release
  1.4's blockage layout misses setup on the released flow.
* The base grade's ``test_mode`` branch driver is not held, and its four rows
  of ``signoff/pending`` stay open.
* The floor's assertion and the checkers of the register and ``llr`` clock
  gates run in ``make GRADE=l8 eco3-rtl-checks`` on the RTL, not in the
  sign-off's bench.
* The ``group_active`` term of ECO 2's flag is neither caught nor proved
  redundant. The sign-off's own mutant counts still show the two clock gate
  survivors, since its bench builds without the checkers that kill them.
* The router redrew 8 start shapes of three kept nets where their new
  branches join, and no net lost a pin on a branch with other pins beyond it,
  so the partial cut-back of ``flow/eco3/branches.tcl`` is not exercised.
* The plan's move of the zero flag's D pin was not taken, for the layer
  reason above.
* The frozen checks' ``layers`` name the layers held, not the layers
  changed, since the sign-off holds what it names; the changed layers are
  measured by ``make GRADE=l8 eco3-changes`` and named above.
