Whole sign-off of the partition
===============================

``signoff run signoff/ste_track.toml -j 4`` on the routed partition of commit
9c93e1d, built with ``make ste_track-gds ste_track-views``, ended in
``SIGNOFF PASS`` after 14 minutes. It passed again, with the same figures, at
commit 2e3e69d after the GDS merge stopped writing time stamps, so that the
top's levels check names a GDS that a rebuild reproduces. The run before it (commit 8d2bc2d, see
:doc:`ste_track_route`) had failed ``structure`` on the 16 ignored upper bits of
the sample lanes in ``rf_wr_data`` and ``rtl`` on the output queue's last flags,
which synthesis merges with equal registers. Both are now listed in the
configuration with their reasons, and nothing in the layout changed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 55 s
   PASS  slack        30 of 30 items passed, 159 s
   PASS  routing      6 of 6 items passed, 216 s
   PASS  lvs          10 of 10 items passed, 305 s
   PASS  gatesim      2 of 2 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 660 s
   PASS  drc          3 of 3 items passed, 732 s
   PASS  ir           2 of 2 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 842 s
   figures: synth_cells=16755 cell_area_um2=3.7443e+05 power_mw=24.009
            setup_slack_ns=0.50556 hold_slack_ns=0.091441
   SIGNOFF PASS ste_track: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

What the pass leaves open
-------------------------

The static drop (0.037% of the supply on VDD) was computed with the grid fed
at every TopMetal1 supply pin of the partition. In the chip the partition is
fed only where the top's TopMetal2 straps cross those pins, so the figure is
optimistic until the configuration names those points.

``rtl`` rests on 20,000 random cycles for 175 of its 10,388 compare points
(lane product bits), as its note says. The partition is tested where it
stands through the top's workload run only. Three mutants of the partition's
draw survive that run and are caught by the top's other runs, and four cannot
be reached by any input the interface specification allows.

The timing views that the top reads are written on the flow's nominal
extraction and were not compared with this run's slow and fast figures.
