Run 14: ``make signoff`` from a clean checkout
=============================================

Run 14 is ``make signoff NUM_CORES=14`` in a clean clone of commit 2738709 (flow of
0611f6d with the route repair bounded at one round, RTL of the freeze, 89e4a87),
on an empty build folder, with the machine to itself. It started at 05:13; the
route stage ended at 10:25, the final stage at 10:38, and the hand-off views, the
sign-off run and the project's scripts followed. This record was written while
the hand-off views were being made; their results are not in it yet.

Synthesis to global route
-------------------------

Synthesis, floorplan, placement, the clock tree and global route printed the
same figures as run 13 at every point compared: the CTS stage's balance
(FLW-0796 on both root buffers, 17 delay buffers removed, 36 buffers on early
branches, sinks at 2.155 to 2.500 ns on placement estimates) and the global
route's repair, whose setup repair stopped at -0.592 ns with 1,754 endpoints
counted at its start. The stages up to global route took 56 minutes, of which
19 minutes are the global route stage's setup repair, which runs on one thread.

Detailed route and antenna rounds
---------------------------------

The detailed route and the five antenna rounds after it repeated run 13
violation for violation (56,955 to none in the first route, 524, 74, 11, 4 and
1 diodes), now at 14 threads: the first detailed route took about 55 minutes
against 78 at 8 threads, and the stage reached its repair round at 08:24, 2 hours
14 minutes after it began.

Repair in the route session
---------------------------

The first extraction read the same misses as run 13::

    [INFO FLW-0792] setup -1.6071 ns, hold -0.0498 ns, 88 slew and 34 capacitance pins over
    tns max -46.58

and the repair made the same edits (237 buffers and 124 resized cells for slew
and capacitance, 67 setup endpoints, 124 hold buffers, 513 instances new,
resized or moved). Its detailed route of the changed nets repeated run 13's
(22,672 violations to none in 12 iterations, the three at 87 and 6 on about one
thread for 14 minutes each), the antenna rounds after it inserted 123 and then 9
diodes, each followed by a detailed route to no violation, and the check after
found none. The extraction of the result, which the one-round bound now only
reports, read::

    [INFO FLW-0792] setup -1.5600 ns, hold -0.2173 ns, 81 slew and 18 capacitance pins over
    tns max -191.74
    [WARNING FLW-0794] misses left after 1 repair rounds

So on extracted wires the round gained 0.05 ns of setup and 16 capacitance pins,
but lost 0.17 ns of hold and 145 ns of setup TNS: the repair's +0.05 ns was
measured on the first extraction's parasitics for the nets that existed and on
wire-load models for the 237 buffers' and 124 hold buffers' new nets (EST-0027
in the log). Whether the new nets' routed wires account for the loss has not
been checked path by path. The round took 2 hours 2 minutes at 14 threads (7,306 s in
the log).

The layout at bank 1's north-west corner
----------------------------------------

Run 13's repair route stood at 87 violations for 28 minutes in a 50 um square
at bank 1's north-west corner. A picture of that corner from the global route's
database (run 13's copy at 6 threads, the same content) shows why: the soft
placement blockage over the column gap between banks 0 and 1 ends at the top of
the array (y of about 1,300 um), and the first rows above it, right where the
read buses of banks 0 and 1 leave the gap northward, are full of small cells
(tie cells of the solver's intake registers, nand2, o21ai and inverters) at the
gap's east edge, over bank 1's pin corner. The buses have to reach Metal3 through
the Metal2 pin access of those rows. Not yet tried: extending the column gaps'
blockages a few rows north of the array, so that the mouths of the gaps stay free
of cells; that is a floorplan change and reruns the flow from the floorplan.

A first reading of the extracted result
---------------------------------------

A probe (openroad on 5_route.odb with the round's second extraction, the func
SDC and propagated clocks, the stdcell fast Liberty at -40 C, not the flow's
own corner setup) puts the worst setup path of clk at bank 8's read-data
register into its own SRAM (-1.56 ns at the slow corner), then bank 2's replace
register into its SRAM (-1.07 ns) and the solver's intake (-0.88 ns), and the
worst hold paths on the bin_data inputs into the lanes (-0.84 ns at the fast
corner; -1.72 ns is the worst hold slack over every path group, whose path
was not printed). Its hold figures differ from the flow's
FLW-0792 (-0.22 ns), which reads the flow's SDC; the sign-off run's figures are
the ones that count, and the probe only shows where to look.

Picture
-------

.. image:: images/final_14.png
   :width: 480

scripts/layout_picture.sh on 6_final.odb: the routed layout, every layer up to
TopMetal1.

What comes next
---------------

* Repair on extracted wires has to see the new nets' wires: the round's +0.05
  ns on estimates came out as -1.56 ns setup and -0.22 ns hold extracted.
* The column gaps' mouths north of the array are to be kept free of cells
  (see above) before the next full run.
