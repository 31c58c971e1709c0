Design review
=============

The architecture plan was reviewed against the statement of work before design
work started, and reviewed again after it was fixed. The reviewers worked
concrete cases through the plan and reported only faults they could show. Every
finding below was fixed in the plan, and the specification describes the
design as fixed. The last column names the test or run that covers the
finding, and the table of runs at the end says which of them exist now.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Lanes taking four samples a cycle made each partition finish a kernel
       every T, four times the block rate. At L = 8 that needs 32 multipliers
       and 32 squarers, about 26,000 cells before adders, so no L from 6 to 10
       comes near 16,000 cells.
     - A lane takes one sample a cycle. A partition finishes a kernel every 4T
       and the four partitions, staggered by T, give one every T.
     - Cell count of the first synthesis, bench workload (``kernel_cycles``)
   * - D2
     - serious
     - Whenever L does not divide 16 (L = 6, 7, 9 and 10) some passes hold lags
       of two search lines. At L = 10, pass 3 holds centre lags +14 and +15 and
       left lags -8 to -1, which one window's fixed taps cannot serve, so 7
       passes become 8 and T is missed.
     - Two search windows, each lane selecting one for the pass
     - Model's pass schedule for L = 6 to 10, the bench at L = 6, ``make
       bench-lanes`` at L = 10
   * - D3
     - serious
     - Line 127, line 3 of the last group, waited for a next group's line 0. It
       was fused with the next frame's line 0, or never left when the stream
       stopped. The first group after reset read boundary banks that had never
       been written.
     - The first group of a frame reads no boundary bank. The last group fuses
       its line 3 at once with no right neighbour. A missing neighbour has
       weight 0, at kernels 0 and K - 1 too.
     - Bench frames and a stream that stops after a frame, checked against the
       model, four-state simulation
   * - D4
     - serious
     - At a group change, span registers needed 40 new words before the next
       kernel, at least 18 stall cycles a group, so ``kernel_cycles`` went over
       64.
     - Windows are loaded from the SRAM for every pass, double-buffered. The
       next group's samples stream in ahead, and the slot table includes the
       group change.
     - Bench workload (``kernel_cycles`` over whole frames)
   * - D5
     - serious
     - The partition's own reset register became a scan flop. In shift, the
       first 0 shifted through it reset the partition, and its chains read
       zeros.
     - Each partition re-times the reset through its own ``ste_reset_sync``,
       bypassed by ``test_mode`` after its flops.
     - Scan shift simulation of every chain, all four partitions
   * - D6
     - serious
     - Gates inferred by synthesis (``sg13g2_lgcp_1``, or ``sg13g2_slgcp_1``
       with its test enable tied low) stop their flops' shift clock when the
       scan-loaded enable reads 0, and the chain drops bits.
     - Only ``sg13g2_slgcp_1`` is inferred, and the scan step connects every
       gate's test enable.
     - Scan shift simulation, the clock-gate item of the CI floorplan check
   * - D7
     - serious
     - ``axi_aresetn`` falling alone 0.1 ns before a ``clk_core`` edge cleared
       AXI flops inside the setup window of the core flops that sample them, a
       metastable or half-reset configuration under a running frame that no
       timing or crossing check sees.
     - Resets pass through ``ste_reset_sync`` at their own clock's edge, clocks
       run during reset, the minimum length counts the synchronizer, and a
       running frame's configuration is held in the core domain.
     - Bench reset runs
   * - D8
     - serious
     - The normalizer had to take 1.14 lags a cycle at L = 10.
     - With one sample a cycle per lane, a pass's L lags finish every 32
       cycles, and one lag a cycle is enough.
     - ``make bench-lanes`` at L = 10
   * - D9
     - serious
     - A leaf buffer driving 3 gates and 20 flops counted as a trunk, so every
       flop stub off Metal4 and Metal5 failed the trunk report. A partition
       clock pin on Metal3 failed it at both levels.
     - Trunk nets defined by their loads (made stricter in R5), the partition's
       ``clk_core`` pin on Metal5
     - Trunk report of both levels
   * - D10
     - minor
     - A skew bank of eight vectors absorbs an offset of at most five kernels.
       A line six ahead overwrote a vector before the fusion read it.
     - The limit is stated, and ``llr_ready`` is taken from the oldest vector
       still needed.
     - Assertion that no needed vector is overwritten, in bench stalls
   * - D11
     - minor
     - Skew banks outboard of the boundary banks put about 650 wires into the
       215 um strip beside the column's banks, near its track capacity.
     - Skew banks beside the bus corridor, boundary banks outboard, the RF
       input down the column once with its fan-out near the centre
     - Top global route with no overflow, congestion map in the run record
   * - D12
     - minor
     - With 60 um between the partition rows (142.86 tracks of 0.42 um) the
       north row's pins lay 0.36 um off the top's tracks.
     - 59.64 um (142 tracks), every partition origin on the 0.48 x 0.42 um
       grid
     - CI floorplan check
   * - D13
     - minor
     - The pass-through input budget was given as 6.25 ns inside the block. It
       is 5.875 ns after uncertainty.
     - Budget corrected
     - Top sign-off timing of ``rfbus_in``
   * - D14
     - minor
     - An SRAM's ``VDDARRAY!`` pin covers only a band of the macro (18.9 um
       tall on the 64x64, moved by mirroring), so Metal5 straps at a uniform
       pitch can miss it.
     - A Metal5 strap inside each instance's band, in its own orientation
     - Sign-off grid and macros checks at both levels, the flow's
       unconnected-supply check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - In the last group of a frame, line 3 is fused at once as well as the
       previous group's line 3, so five kernels must be fused in four periods.
       A fusion built for one kernel a period falls behind, and at L = 10 the
       slot tables show the lanes stalling and the kernel interval rising from
       56 to 61 cycles.
     - Fusion, peak search and strain sustain one kernel every 40 cycles or
       better, inside 0.8T at every L (44.8 cycles at L = 10).
     - Bench workload (``kernel_cycles`` over whole frames)
   * - R2
     - serious
     - Lags that reached past the first or last line, or past the ends of a
       line, had no defined data.
     - The frame carries post lines -1 and 4G and three extra steps on every
       line, so every lag is defined (interface specification, section Frames,
       groups and lines).
     - Model cases, bench runs
   * - R3
     - serious
     - Nothing bounded the skew between the ``clk_core`` and ``clk_axi`` ports,
       so the timed core/AXI paths rested on an unstated edge relation.
     - At most 100 ps either way at every corner, added to the inter-clock
       uncertainty, held by chip integration
     - Sign-off timing of the core/AXI paths
   * - R4
     - serious
     - A reset synchronized in its own domain still reached the other domain
       through asynchronous clear pins, which are not timed against that
       domain's clock.
     - No asynchronous clear anywhere. Every register resets through its D
       input, so the reset's effect is an ordinary timed path.
     - The CI placed check (every asynchronous set and reset pin tied
       inactive), sign-off structure and timing checks, bench reset runs
   * - R5
     - serious
     - A single clock gate or flop on a net that also drove clock buffers made
       the whole net a leaf net, exempt from the trunk rule.
     - Any clock net driving a clock buffer, a clock inverter or a partition
       clock pin is a trunk net. Sinks get leaf buffers of their own, and the
       trunk report counts a mixed net as a fault.
     - Trunk report

Review of the eight-lane grade
------------------------------

The plan's section on the eight-lane grade was reviewed once, against the
requirements and the block as released, with the same rules as the reviews
above.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The outline rule asked both for the base method (width held at
       995.04 um, height from the area: a die of 3,419.64 x 2,279.76 um,
       7.8 mm2, with a 1,349 um column) and for the extra area to go into the
       width (height held: the column squeezed to its 1,005 um floor, 83 um
       under release 1.3's at the top's most congested place).
     - The logic strip widens until the die closes at 1.5 to 1 with release
       1.3's column and the same gaps and channel, and the height follows in
       whole rows.
     - Derivation in the specification, section Sizes of the eight-lane
       grade; the floorplan scripts recompute it on every run and stop on
       another outline; the CI floorplan check
   * - G2
     - serious
     - The eight-lane top instantiated ``ste_track`` with the same ports, and
       the top's flow read partition views by fixed paths under
       ``build/ste_track``. One path left unchanged links the six-lane view
       without an error: the base die again, a wider GDS merged into a
       narrower slot, or release 1.3's own layout signed off as the new grade.
     - The eight-lane partition module is ``ste_track_l8`` and every partition
       view of the grade's top comes from the grade's build folder through one
       variable.
     - Equivalence and LVS of ``ste_top_l8`` against ``ste_track_l8`` in the
       grade's sign-off; the top's floorplan stops on a partition abstract of
       another size
   * - G3
     - serious
     - The outline at RTL freeze took 1.06 times the synthesized area with
       scan flops, and the routed partition carried 1.09 times (365,785
       against 335,421 um2), landing at 53.3%. Sized the same way the
       eight-lane partition lands there again.
     - The eight-lane outline uses the measured 1.09.
     - The partition check's utilization of the routed eight-lane partition
   * - G4
     - minor
     - The plan said 48 accesses took 75% of the boundary banks' cycles; the
       slot table at L = 8 has at most 18 of 64 cycles on a boundary bank,
       and the binding rule is the fusion's 40 cycles within 0.8 T.
     - The plan cites the specification's slot tables for L = 8.
     - The workload at eight lanes with the skew-bank assertion
   * - G5
     - minor
     - The bench rounds ``kernel_cycles`` to a whole cycle (a mean of 64.49
       passes 64) over four frames of 2 groups and 16 kernels, so 114
       frames/s of 128 x 128 kernels was never measured.
     - The grade's frame rate is measured apart, over back-to-back full
       frames, at most 1,052,631 cycles a frame.
     - Full-frame simulation of the eight-lane RTL (``make GRADE=l8
       frame-rate``) in the grade's sign-off run
   * - G6
     - minor
     - "Power grows by roughly a tenth" was not derived: lane power scales by
       8/6, and the normalizer, the streams and the top's logic run 88/64
       times as often.
     - The guess is removed, and power is measured by group at the
       workload's activity.
     - Power report of both eight-lane levels (``make GRADE=l8
       report-power``)

Review of the plan revision after release 1.4
---------------------------------------------

After release 1.4 the plan was revised so that the eight-lane grade's base
layers take a later fix in metal alone, with groups of spare cells at both
levels and the drivers of ``test_mode``'s tree held against later repairs
(specification, section Spare cells). Its review against release 1.4 as
released found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D21
     - serious
     - Every spare flop was a ``clk_core`` sink. A fix in the AXI register
       file that registers an output (``bvalid`` held until ``bready``)
       launches it at the core edge, and 16.667 - 7.5 - 0.5 - 8.333 leaves
       0.33 ns against a slow-corner clock-to-Q of about 0.51 ns derated. A
       2-bit counter enabled by a one-cycle ``clk_axi`` event counts twice.
     - A group's flops take the clock of the registers around it, ``clk_axi``
       beside the register file, and the spread rule holds clock by clock.
       The pass-through stages get none.
     - Spare report with each flop's clock, the spread check per clock at the
       top
   * - D22
     - serious
     - Spare flops with their scan enable tied low sat on no chain. The first
       fix that uses one (a sticky bit) leaves a functional flop and its logic
       that scan can neither set nor observe, and the block is no longer full
       scan.
     - Spare flops are stitched into the chains by location with their scan
       enable on ``scan_en``, and only D and ``RESET_B`` are tied. The
       partition's chains grow from 216 to about 220 flops.
     - Scan shift simulation through every chain with the spares in, chain
       lengths in the scan report
   * - D23
     - serious
     - Exceptions by the pattern ``spare*`` still cover a spare after a fix
       uses it. The new register built on ``spare_07_sdfrbp_0`` is unmatched
       or never compared, and a used NAND2 with one input left on its tie
       passes as an allowed constant output.
     - Exceptions list the exact names of the unused cells, generated from
       the spare report. A fix regenerates the list, and its equivalence
       checking maps each new register onto its spare instance. As built, no
       sign-off check needs an exception for an unused spare, so no pattern
       and no name is excepted, and the list of unused cells is what the
       sign-off compares.
     - The spare report and the list of unused cells, regenerated and
       compared in the sign-off run, with a planted case in which a used cell
       is left in the list
   * - D24
     - minor
     - Keeping groups out of release 1.4's overflow region, the whole strip
       beside ``u_track0``'s pins, needs about eight groups crowded at its
       edges. A fix to those registers would still route 124 to 150 um
       through the overflowing gcells, with no cell free to move.
     - Groups go where the spread rule puts them, the region included, with
       the overflow held at release 1.4's 97 edges at most. The region gets
       one more attempt in this revision.
     - Top global route after repair and its congestion map, the spread
       check

Review of ECO 2
---------------

The plan's change for release 1.6, a result-stall flag and a new ``ID`` made
in metal alone on release 1.5's routed eight-lane top (specification, section
ECO 2), was reviewed against release 1.5's RTL, records and sign-off settings.
The review found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D25
     - serious
     - The flag was set by any cycle of ``res_valid`` high and ``res_ready``
       low. A display processor that answers one cycle late sets it on the
       first kernel, while the scheduler's two result credits absorb the delay
       and the block still delivers a kernel every 64 cycles. The flag then
       blames the display side for the rest of the session.
     - The flag is set only when the scheduler has a job ready and only the
       lack of a result credit holds it. The interface specification gives
       the bounds in port terms, a hold-up that never sets it and one that
       always does.
     - An assertion of the rule on the scheduler's terms, bench stimulus at
       both bounds, the full workload with ``res_ready`` always high leaving
       it 0
   * - D26
     - serious
     - Rewiring only the spare flop's D leaves its Q net named after the
       spare. Equivalence checking pairs registers by their output nets'
       names (ECO 1: a prefixed name paired none of 61 registers), so the flag
       is unpaired and ``axi_rdata[2]``'s next state is undecided, which fails.
     - The spare's Q net takes the reference register's output net name. The
       spare report and the chain table follow the rename.
     - Equivalence of the ECO'd top against the patched RTL's synthesis; scan
       shift simulation and spare report on the ECO'd netlist
   * - D27
     - serious
     - Rerouting only the touched nets with every other wire held repeats
       what failed in ECO 1 (184 pins, then 39, with no access). ECO 2 wires
       gate outputs that were never routed, in the region where release 1.5's
       global route still overflows, and no cell may move.
     - The clock trunks and the worst paths' nets are held, and other
       untouched nets may move near the touched ones. The pin access of the
       candidate spares' outputs is checked in release 1.5's database before
       the connection table is written.
     - The ECO's detailed route with no violation; nets rerouted and moved in
       the run record; the frozen check with the layers named
   * - D28
     - serious
     - With the set term taken from ``res_ready``, the spare flop becomes a
       port register. Its clock arrival, never balanced for a port path, must
       lie within 0.5 ns of the mean (release 1.5 had registers at 0.516 ns),
       and a zero minimum input delay leaves hold with no delay cell to spare.
     - The set term is internal (D25), so no port path reaches the flop.
       Candidates are chosen by their clock arrival and slack in release
       1.5's database.
     - Sign-off clocks and slack of the ECO'd top in both modes at both
       corners
   * - D29
     - serious
     - A table of spare pins alone cannot add a term to ``axi_rdata[2]`` or
       ``axi_rdata[0]``. The new gate must drive the register's D, which sits
       on the old cone's output net, and a second driver there is illegal, so
       both bits would keep release 1.5's next state.
     - The table names any instance pin, the D pins that move onto the new
       logic among them, and net renames.
     - Equivalence of ``axi_rdata[2]`` and ``axi_rdata[0]``; bench reads of
       ``STATUS`` and ``ID`` on the ECO'd netlist
   * - D30
     - minor
     - "A host that never reads bit 2 sees release 1.5's behaviour" is false
       for ``ID``, which now reads 0x53544503, and a driver that checks the
       exact value rejects the ECO'd block.
     - The sentence excepts ``ID``, and the integration notes say which
       ``ID`` carries the flag.
     - Bench read of ``ID``; integration notes

Review of ECO 3
---------------

The plan's change for release 1.7, a reference-energy floor in the partition
and a new ``ID`` at the top, made in metal alone at both levels of the
eight-lane grade (specification, section ECO 3), was reviewed against release
1.6 as released, with its model, bench cases and layout flows. The review
found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D31
     - serious
     - In a shadow (samples 112 to 207 of every line replaced by noise of
       5 LSB, G = 1, K = 16), every kernel whose four neighbours are also
       below the floor gets a fused vector of zeros, and so ``b = 0``,
       ``EDGE`` and ``d = -2048``. The strains of kernels 10 to 15, whose
       windows hold these results, come out between -5477 and 7797 against
       a true -430 (kernel 14 has ``S`` = 31,190, a strain of about 18%),
       and ``STRAIN_VALID`` is still set on them.
     - The interface specification states the all-zero result and that a
       strain whose window holds it carries no meaning. The integration
       notes tell the host to discard such strains and to set
       ``MINIMUM_SCORE`` to at least 1. Clearing ``STRAIN_VALID`` in logic
       waits for a base-layer revision.
     - The bench's floor runs on the patched model's shadow case, the
       interface specification and the integration notes
   * - D32
     - serious
     - The frames and stalls runs of every release read one cases folder,
       which its check holds to one model. The quiet frame has kernels with
       ``Er`` of 2,624 and 3,154, and a floor at 4096 changes 17 of its 64
       results. Whichever expected results are committed, either release
       1.7's bench fails or those of the base grade and release 1.6 do.
     - ECO 3 has a cases folder of its own (``tests/cases/eco3``) with its
       own check, read only by ECO 3's levels. The floor is 1024, and the
       plan states what it costs.
     - The cases check of each folder, with the base grade's and release
       1.6's benches unchanged in the same make run
   * - D33
     - serious
     - Only the partition level mutates ``ste_normalizer``, and its bench
       ran the workload alone. The workload's smallest ``Er`` is 683,714
       (``h = 5``), so ``er[14]`` is 1 at every lag and the new term is
       always 0. A mutant that drops the term survives.
     - The partition's ECO level also runs frames with ``Er`` at 1023,
       1024, 32767 and 32768, a shadow and a frame wholly below the floor.
     - Partition sign-off bench and mutants of ``ste_normalizer`` on
       ``ste_track_l8_eco3``
   * - D34
     - serious
     - The rule that a net keeps its existing wires shorts every net that
       loses a pin, since the old wire still reaches a pin that now belongs
       to another net.
     - A net that loses a pin is cut back from it to the nearest junction
       or remaining pin, tie nets are routed again whole, and the change
       report counts the cuts.
     - The ECO's detailed route with no violation, LVS and DRC of both
       levels, the change report's cut counts
   * - D35
     - serious
     - Keeping the tapped nets' wires removes only one of the two causes of
       ECO 2's change to Metal4 and Via3. The route window still lets the
       router move untouched nets with Metal4 wiring, and it moved five of
       them in ECO 2.
     - Touched nets route on Metal2 and Metal3, tapped nets have no wire
       above Metal3 where a choice exists, and untouched nets in the window
       with wires on Metal4 or above are held.
     - The change report's layers at both levels, the frozen check with
       Via3 and above held
   * - D36
     - minor
     - The plan gave "the partition has no configuration port" as the reason
       for a constant floor, which is false (``cfg_kernels_m1``).
     - The reason given is that pins and their order are frozen at both
       levels.
     - None needed
   * - D37
     - minor
     - The plan took ``ID`` from "the existing select nets", which do not
       exist. ECO 2 formed its select term inside a spare gate, and
       ``spare_29_a21oi_0``'s output has no pin access.
     - The select is rebuilt from ECO 2's address terms with gates of the
       nearest ``clk_axi`` groups, and the specification names the cells.
     - Equivalence of ``axi_rdata[2:0]`` at the top, bench read of ``ID``
   * - D38
     - minor
     - The partition level is named ``ste_track_l8_eco3`` while the top's
       macro stays ``ste_track_l8``, so the top's levels check can look up
       the sign-off run of the wrong level.
     - The top's levels check reads the ECO'd partition's own run, through
       the macro's report setting, and the macro's views come from the ECO'd
       build.
     - The top's levels check on the ECO'd partition's run

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - State
   * - Model cases and pass schedule
     - D2, R2
     - Exists
   * - Bench workload, frames, stalls, axi, reset runs, format
     - D1, D3, D4, D7, D10, R1, R2, R4
     - Exists. All eleven runs pass in the landing check at six lanes
       (``kernel_cycles`` 88, the limit at L = 6)
   * - Bench at L = 6 (every run) and at L = 8 and L = 10
       (``make bench-lanes``)
     - D2, D8
     - Exists. ``kernel_cycles`` 88, 64 and 56
   * - Scan shift simulation (``make scan-sim``)
     - D5, D6
     - Exists. 16 partition chains and all 80 top chains shift in their
       reported lengths on the stitched netlists
   * - Four-state simulation (``make xprop-sim``)
     - D3
     - Exists. No unknown control output after the minimum resets, on RTL and
       synthesized netlists
   * - Trunk report (``make check-trunks``)
     - D9, R5
     - Exists. The partition is clean (194 trunk nets). The top has 11
       faults in 298 trunk nets, all short tapers and jogs at pins, none a
       sink on a trunk net; listed as pending
   * - CI floorplan check
     - D6, D12
     - Exists (origins, chains and clock-gate test enables of the placed
       design)
   * - Top global route and congestion map
     - D11
     - Exists. No gcell edge over its real capacity, 12 of the 153 edges over
       the adjusted capacity lie in the corridor (run record of the routed
       top)
   * - Sign-off timing, structure, grid and macros checks
     - D13, D14, R3, R4
     - Exists. Whole sign-off of both routed levels: the partition passes,
       and the top passes slack, structure, grid and macros
   * - Outline derivation and the floorplan's fixed outlines
       (``make GRADE=l8 check-floorplan``)
     - G1, G2
     - Exists. Partition 1,045.92 x 1,047.06 um and die 3,261.12 x
       2,174.34 um recomputed and matched on every floorplan; the top stops
       on another partition abstract (:doc:`../runs/l8_outline`)
   * - Sign-off of ``ste_track_l8`` and ``ste_top_l8`` (``make signoff-l8``)
     - G2, G4
     - Exists. Equivalence and LVS of the top against ``ste_track_l8``, and
       the bench's eleven runs at eight lanes with the skew-bank assertion
       (``kernel_cycles`` 64), pass (:doc:`../runs/l8_signoff`)
   * - Partition check on the routed eight-lane partition
     - G3
     - Exists. 52.2% utilization
   * - Full-frame rate simulation (``make GRADE=l8 frame-rate``)
     - G5
     - Exists. 1,048,576 cycles a frame, every result matching the model
   * - Power of both eight-lane levels by group (``make GRADE=l8
       report-power``)
     - G6
     - Exists. Partition 28.96 mW, the top's own cells 17.11 mW in ``func``
   * - Spare report with each flop's clock and the spread check per clock
       (run record of release 1.5)
     - D21, D24
     - Exists. Partition: 38 groups, 76 flops on ``clk_core``, 3,446
       registers within 124.08 um. Top: 63 groups on ``clk_core`` and 2 on
       ``clk_axi``, worst 141.12 and 118.68 um. The planted far group fails
   * - Scan shift simulation with the spares in, and the chain lengths of
       the scan report (run record of release 1.5)
     - D22
     - Exists. All 16 partition chains (220 or 221 flops) and 80 top chains
       shift, with every spare flop on a chain
   * - Spare exception list regenerated and compared in the sign-off run,
       with its planted case (run record of release 1.5)
     - D23
     - Exists. No sign-off check needs an exception for an unused spare, so
       the list of unused cells is compared by the rebuilt check. The planted
       used ``spare_03_nand2_1`` fails
   * - Top global route after repair and congestion map of the eight-lane
       top with its spares (run record of release 1.5)
     - D24
     - Exists. 65 gcell edges by 71 tracks after repair (97 in release 1.4),
       detailed route clean; the padding attempt gave 139
   * - Assertion of the set rule, bench at both port-level bounds, the
       workload's final ``STATUS`` read (run record of release 1.6)
     - D25
     - Exists. A hold-up of 17 cycles never sets the flag over 256 start
       points, 249 cycles leaves it 0 and 250 sets it at the last result of
       a frame's first group; the workload ends with it 0. Dropping the
       ``group_active`` term is not caught, since the ready flags make it
       redundant
   * - Equivalence of the ECO'd top, scan shift simulation and spare report
       on its netlist (run record of release 1.6)
     - D26
     - Exists. ``equiv`` 6 of 6 with the flag paired through its renamed Q
       net; all 80 top chains shift; the report reads the flag on chain 74
   * - The ECO's detailed route, nets rerouted and moved, frozen check (run
       record of release 1.6)
     - D27
     - Exists. 0 router violations; 20 touched nets rerouted, 15 new, 23
       moved; ``frozen`` 12 of 12. The first route found no access to a
       group 29 output under a held net, which the candidate report now
       checks
   * - Sign-off clocks and slack of the ECO'd top (run record of release 1.6)
     - D28
     - Exists. ``clocks`` 22 of 22, ``slack`` 36 of 36 (+0.213 / +0.068 ns);
       the spare flop, 25 ps after the ``clk_core`` mean, is no port register
   * - Equivalence of ``axi_rdata[2]`` and ``axi_rdata[0]``, bench reads on
       the ECO'd netlist (run record of release 1.6)
     - D29
     - Exists. Both next states proved with the D pins moved onto the new
       logic; ``gatesim`` 24 of 24
   * - Bench read of ``ID``, integration notes
     - D30
     - Exists. 0x53544503 in every run; the integration notes, section ECO
       2, say which ``ID`` carries the flag
   * - The ``floor`` run on the patched model's ``shadow`` case at both
       levels, on RTL and on the ECO'd netlists (run record of release 1.7)
     - D31
     - Exists. Every result and strain as the patched model gives; the
       all-zero results carry ``b = 0``, ``EDGE``, ``d = -2048``, a score of
       0 and ``LOW_SCORE``. The interface specification and the integration
       notes state the result and the host's handling
   * - ``make GRADE=l8 eco3-cases-check``: the check of ``tests/cases`` and
       of ``tests/cases/eco3``, with a planted changed result; the base
       grade's ``make signoff`` on the release commit
     - D32
     - Exists. Both folders match their models, the changed result is
       refused, and the base grade's benches pass on ``tests/cases``
       unchanged. At a floor of 1024 the earlier cases do not change
   * - Sign-off ``bench`` and ``mutants`` of ``ste_normalizer`` on
       ``ste_track_l8_eco3``; the floor's assertion in ``make GRADE=l8
       eco3-rtl-checks``
     - D33
     - Exists. 29 of 30 mutants and 19 of 20 in control logic caught; the
       assertion holds in all 13 runs and fires on release 1.6's RTL
   * - The ECO 3 layout runs at both levels and their change report
       (``make GRADE=l8 eco3-changes``)
     - D34, D35
     - Exists. 0 router and 0 antenna violations at both levels. The
       partition has 1 net cut back to nothing and 2 tie nets routed whole,
       and the top has 3 nets cut back to nothing, 4 tie nets routed whole
       and 2 nets removed. Layers changed are Metal1, Metal2, Metal3, Via1
       and Via2 at both levels, and no untouched net moved
   * - LVS and DRC of ``ste_track_l8_eco3`` and ``ste_top_l8_eco3`` (record
       run of release 1.7)
     - D34
     - Exists. ``lvs`` 10 of 10 and 12 of 12, ``drc`` 3 of 3 at both
   * - Frozen check with Via3 and above held (record run of release 1.7)
     - D35
     - Exists. ``frozen`` 12 of 12 in the partition and 14 of 14 at the top
   * - Equivalence of the top, ``axi_rdata[2:0]`` included, and the bench's
       read of ``ID`` (record run of release 1.7)
     - D37
     - Exists. ``equiv`` 6 of 6; ``ID`` reads 0x53544504 in every run on the
       RTL and on both netlists
   * - The top's ``levels`` check on the ECO'd partition's own sign-off run
       (record run of release 1.7)
     - D38
     - Exists. It reads ``build/signoff/ste_track_l8_eco3/report.json`` and
       passes
