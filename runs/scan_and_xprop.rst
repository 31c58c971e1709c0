Scan shift and four-state simulation
====================================

This run shifted a pattern through every scan chain of the stitched netlists
and ran ``ste_top`` from an unknown start state with its minimum resets. It was
made at commit e107488 with ``make scan-sim xprop-sim scan-sim-case
xprop-sim-case`` in the working copy, where the layout flow's settings
held changes that were not yet committed. The netlists are therefore those of
that working copy, rebuilt by the same command through stitching
(``build/ste_track/5_scan_stitch.v`` and ``build/ste_top/5_scan_stitch.v``).
Runs go through the simulator in ``tools/``, four-state, with the kit's cell
models without timing and the kit's SRAM models in their functional form.

Scan shift
----------

The testbench holds ``test_mode`` and ``scan_en`` high, drives every clock
port from one 40 ns clock and shifts into all chains at once. Each chain gets
five phases of 266 cycles (longer than the 250-flop limit): zeros, ones, a
pseudo-random pattern, and a second random pattern with all three reset ports
held low. A chain passes when its ``scan_out`` repeats its ``scan_in`` after
exactly the length that the flow's ``scan_chains.txt`` gives, in every cycle
from then on, and when a trace of the netlist from ``scan_in`` through the scan
pins to ``scan_out`` finds the same number of flops.

.. list-table::
   :header-rows: 1

   * - Chains (ports)
     - Clock
     - Flops a chain
     - Flops behind a clock gate
     - Result
   * - ``ste_track`` 0 to 15, alone
     - clk_core
     - 203 (13 chains), 204 (chains 2, 7, 13)
     - 3,075 of 3,251
     - 16 of 16 pass
   * - ``u_track0`` to ``u_track3`` in the top (0 to 63)
     - clk_core
     - as above, in each copy
     - 3,075 of 3,251 a copy
     - 64 of 64 pass
   * - ``ste_top`` 64
     - clk_axi
     - 80
     - 67
     - pass
   * - ``ste_top`` 65 to 77
     - clk_core
     - 186 (11 chains), 185 (chains 68, 74)
     - 2,106
     - 13 of 13 pass
   * - ``ste_top`` 78 and 79
     - clk_rfbus
     - 131
     - 0
     - 2 of 2 pass

The chains hold every flop of both levels (3,251 in the partition and 2,758
at the top, as synthesis counted them). Each summary line reads like this:

.. code-block:: text

   chain 7 u_track0.7 clk_core report 204 netlist 204 shifted 204 gated 200 reset_sync 2 ok
   chain 64 ste_top clk_axi report 80 netlist 80 shifted 80 gated 67 reset_sync 2 ok
   SCAN PASS 80 chains, 1330 cycles of 40 ns

Design review item D5 is covered by chain 7 of every partition, which holds
both flops of the partition's reset synchronizer. Zeros and random bits pass
through them, and the reset ports are held low for the last phase, yet no
chain loses a bit. D6 is covered by the clock-gated flops in the table. The
zero, one and random phases load every gate's enable with 0, with 1 and with
random values, and the chains shift through all of them.

Four-state run
--------------

The testbench starts ``ste_top`` with all state unknown, holds each reset low
for exactly four cycles of its own clock (the specification's minimum) and
checks from the next edge on. It then reads ``ID``, writes ``FRAME``,
``WEIGHTS`` and ``CONTROL``, streams the frame of ``tests/cases/short`` (440
beats, one group of eight kernels) with ``res_ready`` low one cycle in eight,
reads ``STATUS`` and rewrites ``WEIGHTS`` during the frame, then reads
``STATUS`` and ``RESULTS`` and writes an unmapped address. It stops 300 cycles after the last result word.
``rf_in_ready``, ``res_valid``, ``res_last``, the five AXI handshake outputs
and ``rfbus_out`` are checked at every rising edge of their clock, and
``res_data``, ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` while their valid
is high. The run fails if no control output was unknown at the first edge,
since a known start would prove nothing.

.. list-table::
   :header-rows: 1

   * - Design
     - Unknown at the first edge
     - Cycles checked (clk_core, clk_axi, clk_rfbus)
     - Result words
     - Unknown after reset
     - Result
   * - RTL
     - 9 of 9 outputs
     - 3,714, 1,855, 2,475
     - 64 of 64
     - none
     - XPROP PASS
   * - Synthesized netlists (``synth.v`` of both levels)
     - 9 of 9 outputs
     - 3,714, 1,855, 2,475
     - 64 of 64
     - none
     - XPROP PASS

Planted faults
--------------

Each check was run on bad copies made by ``tests/cases/scan_fault.tcl`` and
``tests/cases/xprop_no_bvalid_reset.sed``. The case targets pass only if the
check fails for the planted reason.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check's verdict
   * - Partition chain 3 without its first flop
     - chain 3 shifted in 202 cycles against 203, and the netlist trace
       broke at ``scan_in[3]``, which now feeds two flops. SCAN FAIL 1 of 16
   * - Every partition clock gate's test enable tied low (D6)
     - all 16 chains wrong in every bit. SCAN FAIL 16 of 16
   * - Every partition flop's reset taken from its synchronizer's last stage
       (D5)
     - all 16 chains read zeros after the first zero reached the
       synchronizer, 527 to 579 bits wrong a chain. SCAN FAIL 16 of 16
   * - Top chain 70 without its first flop
     - chain 70 shifted in 185 cycles against 186, and its netlist trace
       broke. SCAN FAIL 1 of 80
   * - RTL with the reset of ``axi_bvalid`` removed
     - ``unknown axi_bvalid = x at 70.831 ns``, then ``axi_awready`` and
       ``axi_wready``, and the AXI set-up never completed. XPROP FAIL

Run times
---------

The simulations themselves are short. The rest of the command's 48 s was the
layout flow rebuilding both levels through stitching.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Time
   * - ``scan-sim``
     - ``ste_track`` alone, 16 chains
     - 0.3 s
   * - ``scan-sim``
     - ``ste_top`` with four partitions, 80 chains
     - 0.9 s
   * - ``xprop-sim``
     - RTL
     - 0.3 s
   * - ``xprop-sim``
     - synthesized netlists
     - 0.7 s
   * - ``scan-sim-case``, ``xprop-sim-case``
     - five bad inputs
     - 12 s with the copies and chain traces

Not covered
-----------

The scan run does not capture, so no chain was checked in the capture cycle
or with ``scan_en`` low and ``test_mode`` high. All clocks shift in phase from
one source, and cells have no delay, so hold between chains on different clock
trees is left to timing. The final routed netlists were not part of this run.
A routed partition netlist from the routing stages then under development
(``SCAN_TRACK_NETLIST=build/ste_track/final.v``) also gave SCAN PASS on 16
chains, but that flow is not in this commit. The four-state run covers one
short frame and one access of each kind, not every reset alone or mid-frame,
which the testbench's reset runs cover in two states.
