ECO 1 patches
=============

ECO 1 turns release 1.2 into release 1.3. It adds the register
``SCORE_THRESHOLD`` at 0x018, whose ``MINIMUM_SCORE`` sets ``LOW_SCORE`` in
bit 12 of word 0 of a result whose peak score lies below the value that
its frame started with, and it moves ``ID`` to 0x53544502. The interface
specification defines both, and the specification, section Score threshold
(release 1.3), explains how the threshold travels with each frame and job.
No port changes, and the partition ``ste_track`` is untouched.

The change is made on the routed top of release 1.2, not by a new layout. The
RTL, testbench and reference model in ``rtl/``, ``tb/`` and ``model/`` stay
as they were in release 1.2, so that make still rebuilds the release 1.2
layouts from them, and the change is kept here as three patches against
those folders.

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``rtl.patch``
     - The RTL change, file by file below
   * - ``model.patch``
     - ``SCORE_THRESHOLD`` and ``LOW_SCORE`` in the reference model, an
       optional third configuration word a frame in the case files, the new
       ``threshold`` case in the case generator, and the model's self-checks
       of the threshold
   * - ``tb.patch``
     - Register tests of ``SCORE_THRESHOLD`` (reset value, byte strobes,
       reserved bits, write orders, a read in the cycle of a write, writes
       during a frame and around its first beat), unmapped writes with the
       address first and with the data first, the result checker's expected
       ``LOW_SCORE`` from the threshold each frame started with, the
       ``threshold`` case run after the frames test, and in the backlog run a
       frame whose result stream is held up until one line's skew bank runs
       ahead

.. list-table:: RTL change
   :header-rows: 1

   * - File
     - Change
   * - ``ste_axi_registers.sv``
     - ``SCORE_THRESHOLD`` at index 6 of the register map, written by byte
       strobe and read back with its reserved bits at 0. The held write data
       widens from ``wdata[4:0]`` to ``wdata[7:0]``, the register clock
       gate's enable takes the new write, and ``ID`` becomes 0x53544502.
   * - ``ste_top.sv``
     - Wires the register to the dispatcher and the dispatcher's copy to the
       estimator. The ports stay as they are.
   * - ``ste_dispatcher.sv``
     - Captures the threshold with the other frame fields at the frame's
       first beat. The core reset clears it.
   * - ``ste_estimator.sv``
     - Carries the threshold in bits [27:16] of the frame descriptor queue
       (28 bits an entry, was 16), passes the head's value to the scheduler
       and the job's to the peak search, and registers ``peak_score <
       peak_threshold`` as ``LOW_SCORE`` with the result's fields
   * - ``ste_fusion_scheduler.sv``
     - Copies the head descriptor's threshold into the job fields when a job
       starts
   * - ``ste_peak_search.sv``
     - Takes the job's threshold with the job's other fields at the kernel's
       first word

The change adds 76 flops. The patches name each file by its folder, as in
``a/rtl/ste_top.sv`` and ``b/rtl/ste_top.sv``, and apply with ``patch -p1``
at the root of a copy of ``rtl/``, ``model/`` and ``tb/``:

.. code-block:: sh

   mkdir -p build/eco1/src
   cp -r rtl model tb build/eco1/src/
   for file in eco/rtl.patch eco/model.patch eco/tb.patch; do
     patch -d build/eco1/src -p1 < $file
   done

To change a patch, edit the patched copy and write the patch again with
``diff -ruN`` against an unpatched copy, with the same ``a/`` and ``b/``
prefixes. The patched case generator writes the other cases' files byte for
byte as release 1.2's does, and adds the three files of the ``threshold`` case,
which the bench reads from ``tests/cases`` like the rest.

Building
--------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco1-source``
     - Copies ``rtl/``, ``model/`` and ``tb/`` to ``build/eco1/src`` and
       applies the three patches as above
   * - ``make eco1-compare``
     - Synthesizes the patched RTL with the frozen synthesis script into
       ``build/eco1/ste_top/synth.v``, the reference netlist for
       equivalence, and compares it with release 1.2's routed netlist, point
       by point and cone by cone. It writes the comparison to
       ``build/ste_top_eco1/reports/compare.txt`` and the plan of the patch
       to ``build/ste_top_eco1/plan.tcl``.
   * - ``make eco1-route``
     - Applies the plan to release 1.2's routed top
       (``build/ste_top/final.odb``) in three layout stages and writes
       ``build/ste_top_eco1/final.odb``, ``final.def`` and ``final.v``
   * - ``make eco1-gds``
     - The same layout merged into ``build/ste_top_eco1/final.gds``
   * - ``make eco1-congestion``
     - Overflow of a fresh global route of the start and of the ECO'd top,
       which must not be larger after the ECO
   * - ``make eco1-rerouted``
     - The nets whose wiring the ECO changed, by whether the patch touched
       them, in ``build/ste_top_eco1/reports/rerouted_nets.txt``
   * - ``make eco1-picture``
     - Picture of the routed top with the ECO's cells marked, in
       ``runs/ste_top_eco1_routed.png``
   * - ``make signoff``
     - Signs off ``ste_track`` and the ECO'd top (configuration
       ``ste_top_eco1``) and runs the project's own checks and the views on
       the ECO'd layout

The compared points are register inputs, clock-gate enables, outputs and
macro inputs. Both netlists are simulated from the same random start values,
and cones whose structure differs are also proved equal combinationally. The
plan copies the new netlist's cells for each changed or added point down to
nets that already exist in the routed netlist, and lists the routed cells that
no longer drive anything.

The layout stages are in ``flow/eco``. The patch stage retires the replaced
cells, adds the new ones with the prefix ``eco1_`` (a new register's output
net keeps its synthesized name, by which equivalence pairs registers), places
them four sites apart in free sites near their loads with the existing cells
locked, puts each new flop on a clock leaf with room or on a new leaf buffer,
and stitches it into the scan chain of the nearest flop on its clock. The
route stage removes and reroutes the wires of the touched signal nets, on
Metal2 and Metal3, below the clock trunks. Touched trunks keep their wiring
and get via stacks to their new pins, and every other trunk is held as fixed
metal in each detailed route. Slew, setup and hold are repaired with the
existing cells and untouched nets held. The router still moves some untouched
signal nets to make room, and the run record names them by count. The finish
stage adds fill. ``make eco1-congestion`` compares a fresh global route of the
ECO'd top with one of the start.

The sign-off configuration ``ste_top_eco1`` takes the limits of ``ste_top``
and adds a frozen check against release 1.2's routed top, which keeps its
ports, pins, pin order, outline and the place of each cell that the ECO does
not retire. Release 1.2's top without the ECO is signed off with ``make
signoff FINAL_ste_top=build/ste_top SIGNOFF_ste_top=ste_top``, or from
commit eb7542e.
