Run 13: clock root without the builder's buffers, repair in the route session
==============================================================================

Run 13 is ``make signoff NUM_CORES=8`` in a clean clone of commit cc1cf1d (flow of
0611f6d, RTL of the freeze, 89e4a87), on a new machine with an empty build
folder. It tests two changes against run 12: the clk pin drives the three coarse
gates directly, and the repair after detailed routing runs in the route stage's own
session (flow/route_repair.tcl). A second build of the same commit at 6 threads ran
beside it in the working build folder. It printed the same figures as run 13 at
every point compared (the CTS stage's balance, global route's repair, every
detailed-route and antenna iteration, the first repair round's instance count)
and was stopped once it reached the repair's detailed route, as a copy.

Clock tree stage
----------------

flow/clock_balance.tcl removed the tree builder's two buffers between the clk pin
and the gates, trimmed the chains and lifted the early branches with a window of
0.35 ns::

    [INFO FLW-0796] clkbuf_0_clk removed between the clk pin and the clock gates
    [INFO FLW-0796] clkbuf_1_0__f_clk removed between the clk pin and the clock gates
    [INFO FLW-0785] 17 delay buffers removed, 36 buffers on early branches, 8 sinks behind a buffer of their own
    [INFO FLW-0789] Clock sinks after the balance: 2.155 to 2.500 ns
    [INFO FLW-0772] 206 clk trunk nets on the double-width rule

The CTS stage's own timing reads -0.23 ns setup and +0.05 ns hold on placement
estimates. Global route ended without overflow at -0.59 ns (28 endpoints) on its
own parasitics after its repair (1 hour 0 minutes for both stages at 8 threads).

Detailed route and antenna rounds
---------------------------------

The first detailed route went from 56,955 violations to none in 90 minutes at 8
threads. The antenna rounds inserted 524, 74, 11, 4 and 1 diodes, each followed by
a detailed route that reached no violation, and the last check found no antenna
violation, 2 hours 40 minutes after the stage began.

Repair in the route session
---------------------------

The first extraction of the routed database (both corners, in their own
processes) read::

    [INFO FLW-0792] setup -1.6071 ns, hold -0.0498 ns, 88 slew and 34 capacitance pins over
    tns max -46.58

repair_design, counting 30% under the limits, found 265 slew, 38 fanout and 414
capacitance misses, resized 124 cells and inserted 237 buffers. repair_timing
then repaired 67 setup endpoints (31 resized cells, 17 pin swaps) and 121 hold
endpoints (124 hold buffers), and reached +0.05 ns for both on its estimates. The
legalization moved 513 instances at most 108 um, and the detailed route of the
changed nets, in the same session as the first one, began at 22,672 violations
and fell to 3,731 in its next iteration::

    Number of violations: 22672 3731 3101 667 355 88 87 87 6 6 6 0

It stood at 87 for two iterations of 14 minutes each, on about one thread (17
minutes of CPU time each); the next, also 14 minutes, brought it to 6, and it
reached none after 74 minutes in all. The antenna check after it found 50 nets
over their ratios, and repair_antennas inserted 123 diodes. The detailed router's report after its fifth iteration
(5_route_drc.rpt-5.rpt, 88 violations, mostly Metal2 shorts and spacing) puts 66
of them in one 50 x 50 um square at about (1,600 to 1,650, 1,300 to 1,350) um, the
north-west corner of bank 1's SRAM, where the read buses of banks 0 and 1 leave the
column gap between the two macros. The 42 nets named in that square are 5 bank
signals (read data of banks 0 and 1, one bank 2 address bit), 16 outputs of small
gates (nand2, o21ai, inv), 11 buffers from the placement repair, 3 hold buffers
from global route's repair and 7 nets that the route repair created (read off the
report and 5_1_grt.odb). The square holds 121 cells on 25% of its area in the global
route's database, so the crowding is in the wiring, not in the rows. Neither the
picture of that corner nor the global router's view of its Metal2 resources has
been looked at yet.

The run was stopped in the detailed route after those diodes, 5 hours 45 minutes
after it began, before the second round's extraction, so the repair's effect on
the extracted parasitics is not known. The final stage, the hand-off views, the
sign-off run and the project's scripts were not reached, and the sign-off figures
in the README and signoff/pending remain run 12's.

Hold in this record is mode func at the fast corner only, as the route stage
reads it; the sign-off run reads every mode.

What comes next
---------------

* The repair round's detailed route converges, but slowly at bank 1's north-west
  corner, and its changed nets bring 50 antenna faults: 74 minutes and a further
  antenna round for one repair round. The layout at that corner and the global
  router's Metal2 demand there are to be read before any change is made, and the
  antenna margin of the repair round's global route with them.
* The route stage took 2 hours 40 minutes at 8 threads before its repair round
  (90 minutes for the first detailed route, five antenna rounds after it). A
  clean run of the whole flow needs the machine to itself (``NUM_CORES=14``) to
  land within a working day.
