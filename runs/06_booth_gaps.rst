Run 06: Booth multipliers and free column gaps
==============================================

Run 05 left two problems: 97,490 logic cells against the ceiling of 96,000 (1.5
times the specification's 64,000), and 7,980 edges of global-route overflow,
mostly vertical wires forced over the top row of macros.

Synthesis now maps every multiplier to a Booth-encoded array (``SYNTH_ARGS =
-booth``). A synthesis-only trial of the run 05 RTL gave 91,751 logic cells with it
against 97,490 without, with the same flops and clock gates, so the lanes' and
solver's multipliers alone account for the difference. The same trial with
ABC_AREA = 0 was stopped, since run 04 had shown that mapping to be the slower one.

The column gaps went from 140 to 180 um and now carry soft placement blockages from
the core's south edge to the top of the array (flow/floorplan.tcl), so that global
placement leaves them to the buses from the lower channels.

Flow of the working tree after commit c186749, ``make place NUM_CORES=8`` and
``make place-report``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Logic cells
     - 97,490
     - 91,751
   * - Core (um)
     - 3,396 x 2,612
     - 3,371 x 2,593
   * - WNS (ns)
     - -0.26
     - -1.41
   * - TNS (ns)
     - -10.41
     - -21.99
   * - Overflow
     - 7,980
     - 3,219
   * - Overflow at zero capacity
     - 6,588
     - 1,620

The vertical overflow over the macros is gone (412 vertical edges left). What
remains is horizontal Metal3 and Metal5 in the channel between the top and middle
rows, where each gap meets it (x = 1,250 to 1,750 um and 2,250 to 2,750 um, y =
750 to 1,000 um). That channel carries the product bus in from the west and the
middle row's read buses out to the gaps, and at 100 um it has too few horizontal
tracks for both. Run 07 widens the channels to 140 um.

The worst paths are 21 endpoints in one divider of the response datapath, where
two select nets were left unbuffered over long wires by placement::

    8    0.172    1.597    1.248    6.591 v _332099_/Y (sg13g2_nand2_1)
    7    0.159    2.165    2.405    8.995 ^ _332101_/Y (sg13g2_nor2_1)
    u_solver.u_response.g_divide[0].u_divide.remainder[11]$_SDFFE_PP0P_/D   8.88   10.30   -1.41 (VIOLATED)

Both slews are under the library's 2.5 ns limit, so repair_design left them. The
logic of that path ends at 5.3 ns, and the clock tree stage's timing repair is
expected to buffer both nets. The bank 4 A_DIN adder follows at -0.69 ns.

.. image:: images/place_06.png
   :width: 600
