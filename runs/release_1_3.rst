Release 1.3 sign-off
====================

Release 1.3 was judged by ``make signoff`` on clean checkouts, with an empty
build folder and four threads. It is release 1.2 with ECO 1 on the routed top
(:doc:`eco1`): make rebuilds both levels of release 1.2 from the frozen
scripts, applies the patches to a copy of the RTL, bench and model,
synthesizes the copy, patches the routed top and signs off ``ste_track`` and
``ste_top_eco1``.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 4c938fe took 38 minutes.
Both levels passed, every one of the project's own checks passed and every
planted case failed, and ``runs/signoff.csv`` holds the figures of this run
(commit 5f21d57, the release commit). The partition's figures are release
1.2's to the last digit.

.. code-block:: text

   SIGNOFF PASS ste_track: 30 passed; not applicable: frozen, levels, faults, record

   PASS  equiv        6 of 6 items passed, 65 s
   PASS  frozen       6 of 6 items passed, 81 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  lvs          12 of 12 items passed, 354 s
   PASS  drc          3 of 3 items passed, 806 s
   PASS  mutants      12 of 12 items passed, 853 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: synth_cells=10443 cell_area_um2=3.3739e+05 power_mw=111.32 setup_slack_ns=0.37752 hold_slack_ns=0.070022
   SIGNOFF PASS ste_top_eco1: 32 passed; not applicable: faults, record

   SCAN PASS 80 chains, 1330 cycles of 40 ns
   XPROP PASS
   PASS trunks: 290 trunk nets, 0 faults
   PASS trunks: 352 trunk nets, 0 faults
   PASS partitions: partition utilization 53.3%
   PASS flat_timing: 0 endpoints with negative slack (mode func, corner slow, extracted parasitics)
   PASS flat_timing: 0 endpoints with negative slack (mode shift, corner fast, extracted parasitics)
   PASS ir: every rail within 3.0% of 1.2 V
   PASS tm2_spacing: no place under 5.0 um beside the 0 wide parts
   PASS arcs: 1274 figures at slow: 0 optimistic, 0 on one side only, 70 with no path on either
   PASS congestion: 163 gcell edges over, against 167 at the start

The static drop of both levels added is at most 0.158% (VSS, 1.90 mV), as in
release 1.2. The views' arcs are nowhere optimistic, with a worst margin of
+3.9 ps. Flat timing has a worst setup of +0.339 ns and a worst hold of
+0.030 ns, 2.2 ps under release 1.2's, which ``signoff/pending`` lists
(:doc:`eco1`).

An earlier ``make signoff`` without the record, on the ECO that let the router
move trunks (746d730), passed ``ste_track`` and failed the top on ``grid``:
the route stage had left ``dont_touch`` on the supply nets, so the fill cells
added at the end were on no supply. Its trunk report had 182 faults, on the
touched trunks that the stage had routed on Metal3.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of the release
commit 5f21d57, with an empty build folder, took 27 minutes. It rebuilt
release 1.2's layouts, the patched copy and the ECO, and both levels' final
DEFs came out byte for byte as in the recorded run.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_track: 31 passed; not applicable: frozen, levels, faults
   PASS  frozen       6 of 6 items passed, 86 s
   PASS  mutants      12 of 12 items passed, 497 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ste_top_eco1: 33 passed; not applicable: faults

Every own check passed again: scan shift through 96 chains, the four-state
runs, trunks (0 faults at both levels), clock slew, TopMetal2 spacing, flat
timing in both modes at both corners, static drop, the views' arcs (none
optimistic), the workload at eight and ten lanes and the overflow comparison
(163 against 167 gcell edges), and every planted case failed as it must.
