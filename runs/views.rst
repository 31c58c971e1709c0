Hand-off views and the top's timing view against flat timing
============================================================

The hand-off views of both levels were built with ``make views`` from the
routed databases of the last layouts (``ste_track`` as signed off at 2e3e69d,
``ste_top`` as routed at 034be4c), at commit 3dbc26f. The build takes about
30 s on four threads, extraction of both levels included, and its manifest
names every file with its hash. Two builds from the same databases gave the
same bytes in every file except the date line of the SPEF files, so the
committed LEF and Liberty views pass sign-off's ``rebuilt`` check (4 of 4
items at each level, ``signoff run signoff/ste_top.toml --only rebuilt`` and
the same for ``ste_track``).

.. list-table:: Databases read (sha256, first 12 digits)
   :header-rows: 1

   * - Level
     - ``final.odb``
     - ``final.def``
   * - ``ste_track``
     - 8049c5b2a247
     - db2f5e75e13a
   * - ``ste_top``
     - 4fc5cd0874e5
     - e3e26908ba64

The scan report traces every chain in the routed netlists, through the four
partitions at the top. All 80 chains run from their ``scan_in`` bit to the
``scan_out`` of the same bit on one clock, 15,762 scan flops in all.

.. list-table:: Scan chains of the routed top (``make views``, 3dbc26f)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain
   * - 0 to 63
     - ``u_track0`` to ``u_track3``, 16 each
     - ``clk_core``
     - 203 or 204
   * - 64
     - ``ste_top``
     - ``clk_axi``
     - 80
   * - 65 to 77
     - ``ste_top``
     - ``clk_core``
     - 185 or 186
   * - 78, 79
     - ``ste_top``
     - ``clk_rfbus``
     - 131

The trunk report (``make trunk-report``) lists every trunk net of both routed
levels layer by layer. On the release layouts (the clean checkout of 8ed244e,
built by ``make signoff``) the partition's report is clean and the top's has
two faults:

.. code-block:: text

   build/views/trunks/ste_track.txt
   clknet_leaf_8_clk_core               clock_trunk        Metal5           90.7        5        0.400      0.420  none
   trunk nets 189, faults 0

   build/views/trunks/ste_top.txt
   _00792_                              clock_trunk        Metal4            6.6        7        0.400      0.420  none
   clknet_2_0_0__00811_                 clock_trunk        Metal2            0.8        1        0.200    default  layer
   clknet_2_0_0__00792_                 width    Metal4     0.200    (1191.945 1578.360) to (1191.945 1578.580), 0.220 um, tapered: width under 0.400 um
   clknet_2_0_0__00811_                 layer    Metal2     0.200    (1496.160 1850.100) to (1496.160 1850.940), 0.840 um, tapered: segment off Metal4 and Metal5
   trunk nets 313, faults 2

Timing view against flat timing
-------------------------------

The views used to be 52 ps optimistic at the top (setup of ``scan_en`` at
slow) and up to 46 ps in the partition (hold at ``rf_wr_valid``), on one
port of each interface, and the chip had to derate the block's cell as a late
clock path. Three things caused it. The partition's views were the layout
flow's own, written on its nominal extraction, and the top's on the layout
checks' extraction (R and C 11% off nominal), while sign-off extracts once
and scales only capacitance, by 1.12 at slow and 0.88 at fast. The view
writer drops the derates from its delay arcs. And the top's view read each
partition through the partition's view, which leaves out what happens at
the partitions' edges.

Derates in the written arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We wrote the partition's slow view twice in one scratch session on the
nominal extraction, first with the long-life derates and then with every
derate set back to 1.0 by ``set_timing_derate``. The check arcs moved and the delay
arcs did not (first table entry, ns):

.. list-table::
   :header-rows: 1

   * - Arc
     - With derates
     - Derates at 1.0
   * - ``llr_ready`` hold, rise
     - 0.58638
     - 0.34935
   * - ``llr_ready`` setup, rise
     - 0.77494
     - 0.57746
   * - ``llr_data[0]`` from ``clk_core``, rise, later arc
     - 2.25159
     - 2.25159
   * - ``llr_data[0]`` from ``clk_core``, rise, earlier arc
     - 2.19645
     - 2.19645

Over the whole view every delay arc and the clock tree latency came out
equal, and every setup, hold, pulse-width and period table changed. A second
run showed which derate a chip puts on the block's delay arcs. With only
the long-life fragment, the latest clock-to-output of ``llr_data[0]`` at slow
read 2.618 ns through the old view, and 2.696 ns with the late derate of
1.133 on the block's cell. The ratio is 1.030, or 1.133 / 1.100, so the timer
derates a macro's clock-to-output arc as a data cell (1.100), although the
paths inside are mostly clock tree (1.133).

What the views do now
~~~~~~~~~~~~~~~~~~~~~

``make views`` writes each corner's SPEF view from the layout checks'
nominal extraction with the capacitance unit set to 1.12 (slow), 1 or 0.88
(fast) (``flow/views/corner_spef.tcl``). All six files equal the sign-off's own
parasitics of the release run (in ``build/signoff``) byte for byte, but for
the date line. Each Liberty view is written in a session of its own from the
level's netlists and the SPEF view of its corner, the top's flat with every
partition's extraction (``flow/views/timing_view.tcl``). The layout flow's
partition views, which the top's layout reads, are left as they were.

After the writer, a generated step scales the delay tables with factors taken
from the long-life fragment, and adds a guard of 5 ps (``VIEWS_GUARD`` in
``flow/views.mk``):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Factor
     - Guard
   * - Setup and hold
     - 1 (derated by the writer)
     - +5 ps
   * - Later delay arc of each pair
     - 1.133 / 1.100 = 1.030
     - +5 ps
   * - Earlier delay arc of each pair
     - 0.950 / 0.950 = 1.000
     - -5 ps
   * - Slews, pulse widths, clock tree latency
     - 1
     - none

The late factor is the largest late derate inside the block over the chip's
late cell derate, so it overstates paths with less clock tree in them. The
Liberty's ``comment`` names the factors and the guard.

The comparison
~~~~~~~~~~~~~~

``make views-arcs`` now times every port bit of every interface: 637 ports
at the top and 177 in the partition. Scan ports are timed on their chain's
clock from the scan report. The clocks and ``test_mode``, which the views
hold low, are left out. Each corner gets two sessions, the level's view
alone under a wrapper with the level's ports, and the level's netlists flat
with the SPEF views of the same corner. Both get the same clocks, a zero
external delay on every port, the ``sg13g2_buf_4`` driver or the 20 fF load,
no uncertainty, ``test_mode`` held low and the long-life fragment. The view's
cell gets no derate of its own. A figure's margin is the view's less flat
timing's for setup, hold and the latest output, and flat less the view for
the earliest output, so a negative margin is optimistic and fails the level.
Input bits that reach nothing (``rf_wr_data`` bits the partition does not
use, for one) have no path on either side and are listed as such. A port
with a path on one side only fails. ``make views-arcs-case`` scales the later
delay arcs of the partition's slow view by 0.98, and the comparison fails
with 83 optimistic figures, one for each output.

.. code-block:: text

   PASS arcs: 1274 figures at slow: 0 optimistic, 0 on one side only, 76 with no path on either (build/views/arcs/ste_top_slow.txt.new)
   PASS arcs: 354 figures at slow: 0 optimistic, 0 on one side only, 32 with no path on either (build/views/arcs/ste_track_slow.txt.new)
   slow   test              clk_core   hold                  1 scan_en           +0.0037    +0.0037
   slow   pass-through_in   clk_rfbus  hold                131 rfbus_in[105]     +0.0040    +0.0050

The attempts, by the worst margin over both corners:

.. list-table::
   :header-rows: 1

   * - Views
     - Top
     - Partition
   * - Before: the flow's and the checks' extraction, no derates in the
       arcs, the chip's cell derate of 1.133
     - -107.5 ps (``scan_in[13]`` setup, slow)
     - -70.1 ps (``scan_in[13]`` setup, slow)
   * - Sign-off's extraction, derates in the arcs, the top through the
       partition's view
     - -7.4 ps (``scan_in[54]`` setup, slow)
     - -1.3 ps (``scan_en`` hold, slow)
   * - The same, the top written flat
     - -1.0 ps (``rfbus_in[105]`` hold, slow)
     - -1.3 ps (``scan_en`` hold, slow)
   * - The same, with the 5 ps guard
     - +4.0 ps
     - +3.7 ps

The first row is the committed views of 09afe7b timed by the new comparison
with the old cell derate, against the new flat side. Through the partition's
view the top was off by up to 7.4 ps on the scan and ``scan_en`` paths into
the partitions and out of them, where the partition's pins meet the top's
wires. Written flat, the top's figures agree with flat timing within the
tables' lookups, as the partition's do.

Worst margin of each figure before and after (ps, ``make views-arcs`` at
5c0b01a on the release layouts; before as above):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Latest output
     - Earliest output
   * - ``ste_top``, slow
     - -107.5 / +5.0
     - -10.2 / +4.0
     - +17.2 / +25.3
     - -30.4 / +4.7
   * - ``ste_top``, fast
     - -11.2 / +5.0
     - -40.5 / +4.5
     - -5.8 / +14.6
     - -38.6 / +4.7
   * - ``ste_track``, slow
     - -70.1 / +5.0
     - -51.1 / +3.7
     - -56.5 / +35.1
     - +15.8 / +4.7
   * - ``ste_track``, fast
     - -19.1 / +5.0
     - -20.4 / +4.3
     - +24.6 / +19.3
     - -46.4 / +4.7

The price is pessimism on the latest outputs, up to 143 ps at slow on the
top's ``scan_out[65]`` and 72 ps on ``res_data``, where the paths hold less
clock tree than the factor assumes. The full tables, port by port, are
``build/views/arcs/LEVEL_CORNER_ports.txt``. The committed LEF and Liberty
views, regenerated by ``make views-update``, pass the sign-off's ``rebuilt``
check at both levels (4 of 4 items each, ``signoff run signoff/ste_track.toml
--only rebuilt`` and the same for ``ste_top``). Two builds gave the same
bytes.

Not checked
-----------

The typical corner and ``shift`` mode were not compared, nor were
``test_mode`` and the clock ports. The top's own layout and sign-off still
read the partition through the layout flow's views, which are the "before"
partition views above: on the nominal extraction and without derates in
their delay arcs. The hand-off views were kept apart from them so that the
top's clock balance and timing stay as they are. No chip-level run has used
the SDC views.
