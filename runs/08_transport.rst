Run 08: one transport register per slice
========================================

RTL of commit 89e4a87 (each slice loads its transport register only for its own
products, the intake takes its flags from the return registers), flow as in run 07,
``make place NUM_CORES=6`` and ``make place-report``. The netlist has 92,276 logic
cells (525 more than run 07, for the hold multiplexers of the transport registers)
and 13,088 flops, so no transport register is merged any more (205 more flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - WNS (ns)
     - -1.52
     - -0.17
   * - TNS (ns)
     - -22.2
     - -0.43
   * - Failing endpoints
     - 21
     - 9
   * - Overflow (Metal2 0.65, Metal3 0.5, above 0.15)
     - 4,462
     - 3,551
   * - Core (um)
     - 3,371 x 2,593
     - 3,381 x 2,601

From the report::

    tns max -0.43
    wns max -0.17
    u_banks.g_bank[5].u_bank.u_sram.u_macro/A_DIN[31]   9.92   10.09   -0.17 (VIOLATED)
    u_input.st_avg_done[15]$_DFFE_PN0P_/D                8.88    9.01   -0.13 (VIOLATED)

Placed timing is within 5% of the period at the slow corner, with scan flops, clock
gates, 5% derates and the 0.29 ns setup uncertainty. scripts/check_floorplan.tcl
passed 56 of 56 items on the placed database.

The overflow estimate depends mostly on the global router's layer derating. On the
run 07 placement, the same router with Metal2 at 0.2 and Metal3 at 0.15 (Metal4 and
Metal5 at 0.15 as before) left 67 edges of overflow, against 4,462 with 0.65 and
0.5, and with 0.4 and 0.3 it left 1,605::

    Metal2         1349130        313372           23.23%             0 /  1 /  4
    Metal3         1722293        510550           29.64%             1 /  0 / 25
    Total          6022838       1013970           16.84%             2 /  2 / 67

So the crossings of the gaps with the channels are short of tracks only under the
heavy derating, which trades detailed-routing time for margin. The global route of
the flow uses 0.2 on Metal2 and 0.15 on every other layer from this run on.

.. image:: images/place_08.png
   :width: 600
