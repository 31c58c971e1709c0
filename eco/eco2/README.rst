ECO 2 patches and connection table
==================================

ECO 2 turns release 1.5's eight-lane top into release 1.6. It adds
``STATUS[2]`` ``RESULT_STALL``, set in every core cycle in which the fusion
scheduler has a job ready and only the lack of a result credit holds it, and
sticky until the core reset, and it moves ``ID`` to 0x53544503. The interface
specification defines both, and the specification, section ECO 2, explains
the change and how it is built from spare cells. The base grade and release
1.5 build as they were.

The RTL, bench and model in ``rtl/``, ``tb/`` and ``model/``, ECO 1's patches
in ``eco/`` and the grade's patch stay as they are. ECO 2 is a patch set of
its own, which make applies to a copy after those:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - The flag register in ``ste_fusion_scheduler``, carried by
       ``ste_estimator`` and ``ste_top`` to ``ste_axi_registers``, which reads
       it in bit 2 of ``STATUS`` and gives ``ID`` 0x53544503. Assertions of
       the set rule on the scheduler's terms and of a ``STATUS`` read taking
       the flag from before its accepting edge.
   * - ``tb.patch``
     - The bench's expected ``ID``, the run ``result_stall`` and the checks of
       ``STATUS[2]`` in the other runs
   * - ``connections.txt``
     - The connection table that the layout stage applies to release 1.5's
       routed top

There is no model patch, since the reference model covers the result stream
and not the registers.

.. code-block:: sh

   make GRADE=l8 eco2-source       # build/l8/eco2/src, all patches applied
   make GRADE=l8 eco2-synth        # the reference netlist for equivalence
   make GRADE=l8 eco2-candidates   # candidate spare groups in release 1.5's top
   make GRADE=l8 eco2-route        # the ECO on the routed top
   make GRADE=l8 eco2-gds          # and its GDS
   make GRADE=l8 eco2-changes      # nets rerouted and moved, layers changed
   make signoff-l8                 # sign-off of ste_track_l8 and ste_top_l8_eco2

To change a patch, edit the patched copy and write the patch again with
``diff -ruN`` against a copy with only the earlier patches applied, with
``a/`` and ``b/`` prefixes and no dates.

Each row of the connection table moves one instance pin from its old net to
a new one (``-`` for an open output), and a ``rename`` row renames a net. The
layout stage stops if a pin is not on the old net that its row names, if a
net ends with two drivers or none, or if any cell was added, removed, resized
or moved.
