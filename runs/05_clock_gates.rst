Run 05: clock gates on the solver's storage
===========================================

A synthesis that kept the hierarchy put 9,660 cells in the intake and 18,031 in the
output stage. Every intake flop carried a three-way hold multiplexer (a22oi, a21oi,
nand2 and an inverter per bit) and every result store bit a mux2, because the kit
has no enable flop. Each term of each intake buffer (34 gates of 48 flops) and each
entry and write port of the result stores (72 gates of 29 or 58 flops) now has a
frf_clock_gate of its own, which leaves a single port multiplexer on the intake bits
and none on the store bits. Both benches passed with the gates in.

Same flow as run 04 (ABC_AREA = 1), working tree after commit c186749.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Logic cells
     - 107,476
     - 97,490
   * - Clock gates
     - 3
     - 109
   * - WNS (ns)
     - -1.01
     - -0.26
   * - TNS (ns)
     - -14.42
     - -10.41
   * - Overflow
     - 6,615
     - 7,980
   * - Core (um)
     - 3,425 x 2,635
     - 3,396 x 2,612

The worst paths are now spread over the intake conversion, a lane product, an
A_DIN adder and multiplier 2, all between -0.23 and -0.26 ns::

    tns max -10.41
    wns max -0.26
    u_solver.u_intake.g_buffer[0].g_term[6].upper[9]$_DFF_P_/D   8.85    9.12   -0.26 (VIOLATED)
    u_lanes.g_lane[1].u_lane.prod_ii[31]$_DFF_P_/D               8.90    9.15   -0.26 (VIOLATED)
    u_banks.g_bank[8].u_bank.u_sram.u_macro/A_DIN[63]            9.85   10.09   -0.24 (VIOLATED)

Placed timing is within 5% of the period (-0.48 ns). Two problems remain. The
netlist has 97,490 logic cells, still above 96,000. The global-route estimate
overflows by 7,980 edges, and 6,588 of them are at gcells of zero capacity: vertical
wires over the top row of macros, where only the horizontal Metal5 is free, between
y = 880 and 1,250 um and in the x range of each macro column. The rest sits at the
mouths of the two column gaps (x = 1,600 and 2,500 um, y = 1,100 to 1,200 um) and
where the gaps cross the channel between the top and middle rows. The picture shows
both gaps filled with logic, so the buses from the lower channels to the solver
had no free vertical track left beside the macros.

.. image:: images/place_05.png
   :width: 600
