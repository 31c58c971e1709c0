Eight-lane grade: first synthesis and outline
=============================================

We synthesized both eight-lane levels with the release's synthesis script
(``make GRADE=l8 synth`` on commit 81f2a50, slow-corner mapping) before any
placement, and fixed the outline from the partition's counts. The script now
takes the partition's module name from the build, and the base grade's
netlists of both levels came out byte for byte as before that change.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Buffers
     - Flops
     - Clock gates
     - Cell area (um2)
   * - ``ste_track_l8``
     - 18,505
     - 433
     - 3,446
     - 62
     - 317,724
   * - ``ste_track`` (base)
     - 16,392
     - 361
     - 3,251
     - 59
     - 288,150
   * - ``ste_top`` over ``ste_track_l8``
     - 9,981
     - 460
     - 2,834
     - 40
     - 209,973

Two lanes came to 2,185 cells, about 1,090 a lane, and 195 flops. The top's
netlist is release 1.3's patched top with the partition's new name. A
partition's 16 chains of at most 250 flops hold 4,000, so the 3,446 flops fit
without new scan ports; the placed partition's longest chain has 216.

The partition's floorplan script counts every flop at its scan flop's size:
367,831 um2, against 335,421 um2 in the base grade. With the 1.09 growth of the
routed base partition and the 52% target, the logic strip was widened on the
0.48 um grid until the die no longer left a column of 1,088.16 um. The last
strip that does is 251.04 um:

.. list-table::
   :header-rows: 1

   * - Logic strip (um)
     - Partition (um)
     - Die (um)
     - Column (um)
   * - 200.16 (height alone)
     - 995.04 x 1,099.98
     - 3,420.00 x 2,280.18
     - 1,349.28
   * - 243.36
     - 1,038.24 x 1,054.62
     - 3,283.68 x 2,189.46
     - 1,126.56
   * - 250.56
     - 1,045.44 x 1,047.06
     - 3,261.12 x 2,174.34
     - 1,089.60
   * - 251.04
     - 1,045.92 x 1,047.06
     - 3,261.12 x 2,174.34
     - 1,088.64
   * - 251.52
     - 1,046.40 x 1,047.06
     - 3,261.12 x 2,174.34
     - 1,087.68

The derivation is in the specification, section Sizes of the eight-lane grade,
and the outline was committed in 91f41d7, before the first placement. The
partition's floorplan reported ``outline 1045.92 x 1047.06 um``, ``cell area
estimate 400936 um2`` and ``utilization estimate 0.519``, and the top's
``die 3261.12 x 2174.34 um`` with ``column 1086.24 to 2174.88 um (1088.64
wide, 1004.80 needed)``.
