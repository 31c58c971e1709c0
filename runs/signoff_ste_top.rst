Whole sign-off of the top
=========================

``signoff run signoff/ste_top.toml -j 4 --record`` on the routed top of commit
2e3e69d (layout of 034be4c, GDS merged again without time stamps), after the
partition's own whole run had passed on the same partition GDS, ended in
``SIGNOFF OPEN`` after 17 minutes. Every check but two passed, and both
misses stand in the pending list.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 284 s
   OPEN  electrical   17 of 19 items passed, 284 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew3944/A 1.006 ns (at most 1)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst load_slew3944/A 1.006 ns (at most 1)
   PASS  lvs          12 of 12 items passed, 400 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  levels
   OPEN  goals        fail bench_kernel_cycles: 88 (at most 64)
   figures: synth_cells=10172 cell_area_um2=3.2786e+05 power_mw=110.63
            setup_slack_ns=0.046596 hold_slack_ns=0.012693
   SIGNOFF OPEN ste_top (not signed off): 28 passed; open: electrical, goals

The slew miss and the ECO that was tried for it are in
:doc:`ste_top_route`. The goal is met at the six lanes that the first
synthesis chose (88 cycles, the statement of work's 8 ceil(64/L)), and the
locked figure of 64 is that of eight lanes (:doc:`lane_count`).

What the run does not judge
---------------------------

The top was fed over its TopMetal2 pin shapes on the east and west edges; the
static drop came out at 0.11% of the supply against the top's share of 2.0%.
The partition's own drop was computed with feeds at all its TopMetal1 supply
pins. The project's own checks on this layout found 11 trunk faults at the top
and a flat-timing miss on the test controls' bound, both in the pending list
(:doc:`own_checks`). ``make signoff`` runs all of this in one command; it was
not run as one command, its parts were run one by one as recorded here.
