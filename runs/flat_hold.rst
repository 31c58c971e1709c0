Hold at the reset ports in shift, flat and at the top
=====================================================

The top's port budgets count from the mean clock arrival of the registers.
The sign-off times the top alone, with the partitions as Liberty views, so its
mean is over the top's own 2,424 registers. ``make check-flat`` times the top
with its four partitions flat, and there the mean is over all 15,436. In
shift, ``test_mode`` is high and the reset ports reach registers past their
synchronizers. The flow reads the constraints with ``test_mode`` held low, so
its hold repair never saw these paths. On the release layouts (d797ebe) the
flat check missed hold in shift at the fast corner at two endpoints, which the
sign-off passed at +0.037 ns and more.

Cause
-----

We timed both paths on the release layouts three ways, in shift at the fast
corner. The first session is the flat check's own. The second reads the
routed top alone with the partition's fast Liberty view and the same SPEF from
the project's extraction, and takes its reference as the sign-off does. The
third is the sign-off's run of the release. Times are in ns from the clock
edge at the port. The reference is the early arrival at the reference
register, the hold requirement is the capture arrival plus the 0.050 ns hold
uncertainty and the library hold time.

.. list-table:: Before, shift, fast corner (ns)
   :header-rows: 1

   * - Path
     - Session
     - Reference
     - Data arrival
     - Capture clock
     - Hold requirement
     - Slack
   * - ``axi_aresetn`` to ``u_registers.frame_kernels_m1[5]``
     - flat
     - 1.338
     - 1.581
     - 1.648
     - 1.603
     - -0.021
   * - 
     - top alone, same SPEF
     - 1.338
     - 1.581
     - 1.648
     - 1.603
     - -0.021
   * - 
     - sign-off
     - 1.364
     - 1.616
     - 1.625
     - 1.579
     - +0.037
   * - ``rst_core_n`` to ``u_estimator.frame_held[1]``
     - flat
     - 1.292
     - 1.570
     - 1.620
     - 1.579
     - -0.009
   * - 
     - top alone, same SPEF
     - 1.377
     - 1.655
     - 1.620
     - 1.579
     - +0.076
   * - 
     - sign-off (see below)
     - 1.423
     - 1.707
     - 1.636
     - 1.595
     - +0.112

For ``rst_core_n`` the suspected cause holds. The flat session's reference is
a partition register (``u_track0/u_lane_feed.u_reference.samples[18][0]``)
and the top's is ``u_estimator.u_store.g_read[6].captured[18]``. The mean of
``clk_core`` at the registers, midway between early and late, is 1.437 ns
flat and 1.522 ns for the top alone, so the flat reference comes 85 ps
earlier and the data arrival with it. That turns +0.076 ns into -0.009 ns.

For ``axi_aresetn`` the reference is not the cause. ``clk_axi`` reaches only
the top's 80 registers, so both sessions pick ``u_registers.frame_kernels_m1[2]``
and agree to the picosecond. The sign-off passes the path because it reads
the layout platform's copy of the standard-cell Liberty (revision 0.1.3),
while the flow and the project's checks read the kit's own copy (revision
0.1.4). With the newer copy the early and late clock delays lie further
apart. With the platform's copy, the flat session gives +0.038 ns for this
path and +0.035 ns for the reset path, and the top-alone session with the
sign-off's SPEF gives +0.038 and +0.112 ns, within a picosecond of the
sign-off's +0.037 and +0.111 ns. The sign-off rows of the table come from
that session for ``rst_core_n``, whose path the sign-off's report does not
print, and from the sign-off's report for ``axi_aresetn``.

Fix
---

The detail route stage of the top now repairs hold at the input ports in
shift, right after the repair on routed wires (the port hold step, sourced
where the level's settings name ``port_hold_cell``). The step turns the case
on ``test_mode`` to 1 and keeps the flow's reading otherwise. For hold from
the ports the two readings differ in ``test_mode`` alone. We compared all
4,728 port endpoints at the fast corner, read in shift and read the flow's way
with the case turned over, and only ``scan_en`` into the 262 registers of
``clk_rfbus`` differed, where the flow's reading is the tighter.

The step estimates the flat reference from what the top's session knows. The
partitions' registers arrive at their pin's arrival plus the insertion delay
of the partition's view at that corner, midway between its minimum and
maximum clock tree path, and the mean weighs 3,251 flops of each partition,
counted in its routed netlist, against the top's 2,416 flops on ``clk_core``.
Ends launched against ``clk_core`` aim at the level's hold margin (0.10 ns)
past the earlier reference, and the others at the margin alone. For each end
under its aim, the first pin on its path that no path from its port reaches
in the flow's reading gets a ``sg13g2_dlygate4sd3_1`` in front of it, so no
functional path changes. The cell goes into a free stretch of row within
20 um of the pin and is routed at once, one cell a round, for at most four
rounds. Ends timed in the flow's reading are left to the flow's own repair
and only counted.

.. code-block:: text

   build/ste_top/reports/port_hold.txt
   fast   clk_core mean arrival: top 1.688 ns, flat 1.517 ns; aim 0.271 ns past the top's reference
   cells 3 (sg13g2_dlygate4sd3_1) in 2 rounds
     rst_core_n: 2
     axi_aresetn: 1
   axi_aresetn  to u_registers.frame_kernels_m1[5]$_DFFE_PP_/D at fast: -0.016 ns, now 0.218 ns, aim 0.100 ns
   rst_core_n   to u_estimator.frame_held[1]$_DFF_P_/D at fast: -0.015 ns, now 0.475 ns, aim 0.271 ns
   ends under the aim after: 0 round the synchronizers, 336 timed by the flow's reading

The flow's estimate of the offset (0.171 ns at fast, 0.350 ns at slow) is
twice what the flat check measures, because the flow's extraction is fitted
to the sign-off's slow corner and slows the top's tree against the
partition's view. The reset paths get more delay than they need, which
costs nothing there (shift setup slack stays above 18 ns). The 336 ends left
under the aim are mostly ``scan_en``. In the flat check the worst hold from
any port in shift at the fast corner is now ``scan_en`` at +0.077 ns (+0.066
ns before).

Results
-------

The layouts after are from ``make ste_top-gds -o build/ste_track/9_detail_route.odb``
at b924dc7 (the partition as released), timed by ``make check-flat`` and
``signoff run signoff/ste_top.toml --only slack,electrical --out build/so-flat``.
The figures before are the release run's. Slack is the worst over every
endpoint, in ns.

.. list-table:: Flat timing (``make check-flat``)
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.234
     - +0.248
     - +0.181
     - +0.180
   * - func, fast
     - +2.169
     - +2.185
     - +0.029
     - +0.059
   * - shift, slow
     - +19.655
     - +18.379
     - +0.067
     - +0.179
   * - shift, fast
     - +25.295
     - +24.757
     - -0.021 (2 endpoints)
     - +0.059

.. list-table:: Sign-off of the top, slack and electrical
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.300
     - +0.300
     - +0.291
     - +0.291
   * - func, typ
     - +1.622
     - +1.623
     - +0.166
     - +0.166
   * - func, fast
     - +2.289
     - +2.290
     - +0.065
     - +0.065
   * - shift, slow
     - +21.772
     - +20.447
     - +0.183
     - +0.291
   * - shift, typ
     - +24.504
     - +23.677
     - +0.084
     - +0.166
   * - shift, fast
     - +26.093
     - +25.537
     - +0.037
     - +0.065

Both sign-off items pass after (slack 36 of 36, electrical 19 of 19). The
two paths now read +0.214 and +0.486 ns flat, +0.214 and +0.561 ns for the
top alone with the same SPEF, and +0.273 and +0.598 ns with the sign-off's
SPEF and Liberty. The top gains three cells. The detail route stage reports
no router or antenna violation before or after, and its own slack at slow
goes from +0.066 to +0.084 ns setup, hold unchanged at +0.221 ns (+0.096 ns
at fast).

What failed or stays open
-------------------------

Reading the constraints again in shift inside the routed session was tried
first and dropped. The reading also put the wire estimates in place of the
extracted parasitics, and the flow's path delays between ``clk_rfbus`` and
the other clocks stayed in force, so shift read a setup miss of 4.976 ns at
slow. After the flow's constraints were read back, slow setup read +0.039 ns
against +0.066 ns before.

The first version of the step legalized the whole die after placing its
cells. It gave the same three cells, flat figures within 2 ps of the present
ones and the same trunk report. The present one places its cells in free rows
so that no routed neighbour moves.

The trunk report of the top goes from 2 faults to 4 on these layouts
(``clknet_2_0_0__00792_`` now has two tapered widths, and
``clknet_3_4__f__00811_`` a Metal3 jog, beside the old ``clknet_2_0_0__00811_``
fault). The step's incremental route changes the wires that the trunk redraw
then meets, so it made 76 cell moves instead of 85 and left two cells with
the router's jogs instead of one. The report fails before and after.

The layout makefile did not list the port hold script among the detail
route stage's inputs at first; it does since bb8710b. The flat check does not
time the typical corner.

Output ports
------------

With the clock trunk changes of :doc:`clock_trunks` in the same layout
(f2e2895), every flat check passed, but flat hold in ``func`` at the fast
corner fell from +0.029 to +0.007 ns, on ``res_data[0]``. We timed that path
flat and on the routed top alone with the partition's fast view, both on the
project's fast extraction:

.. list-table:: ``u_results.entry[0][0]`` to ``res_data[0]``, func, fast (ns)
   :header-rows: 1

   * - Session
     - Data arrival
     - Required (reference register, late, with uncertainty)
     - Slack
   * - flat
     - 1.504
     - 1.497 (``u_track0/u_llr_fifo.entry_data[0][53]``)
     - +0.007
   * - top alone
     - 1.504
     - 1.480
     - +0.024

For output ports the flat reference register sat 17 ps later than the top's
own. The repair on routed wires had also left the result ports near +0.02 ns
although its margin is 0.1 ns. The routed session times every corner on one
extraction scaled for the slow corner, so it read the same port at +0.101 ns
at fast, over the margin.

The step now also takes every output port in the functional reading to the
same aim as the inputs (the hold margin plus the shift between the two
references, 0.257 ns at fast), with one delay cell between the port and its
buffer. A port whose setup has less than 1 ns of room keeps its hold as it is.
The first try had no such room and put a cell on ``rf_in_ready``, whose flat
setup at slow then read -0.047 ns; with the room, ``rf_in_ready`` (setup
+0.502 ns, hold +0.210 ns in the flow's reading) is left as it was.

.. list-table:: Layouts of f2e2895 and daf4134
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Output ports under the aim, cells added
     - 100
     - 99 cells, ``rf_in_ready`` left
   * - Flat hold, func fast (ns)
     - +0.007 (``res_data[0]``)
     - +0.040 (an SRAM read enable)
   * - Flat setup, func slow (ns)
     - +0.238
     - +0.238
   * - Sign-off setup / hold, slack and electrical (ns)
     - +0.418 / +0.044
     - +0.418 / +0.044
   * - Trunk report, top
     - 0 faults
     - 0 faults
