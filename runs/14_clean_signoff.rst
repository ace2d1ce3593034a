Run 14: ``make signoff`` from a clean checkout
==============================================

Run 14 is ``make signoff NUM_CORES=14`` in a clean clone of commit 2738709 (flow of
0611f6d with the route repair bounded at one round, RTL of the freeze, 89e4a87),
on an empty build folder, with the machine to itself. It started at 05:13; the
route stage ended at 10:25, the final stage at 10:38, the hand-off views at about
10:45, and the sign-off run and the project's scripts followed; the target ended
at 12:16, 7 hours 3 minutes after it began. Every step of the target ran. The
sign-off step failed, on one stale pending row alone (see below), so the
target's exit is a failure (``make: *** [Makefile:148: signoff] Error 1``).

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
thread for 12 to 16 minutes each, 72 minutes in all), the antenna rounds after it inserted 123 and then 9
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

The sign-off run in the target
------------------------------

``signoff run signoff/frf.toml --record --out build/signoff/frf`` on the final
database, in modes func, shift and capture at the slow, typical and fast corners,
ended::

    SIGNOFF FAIL frf (not signed off): 25 passed; failed: clocks; open: slack,
    electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The one failure is in the clocks check, whose 24 other items passed:
``nothing fails under the pending row frf:clocks:*: remove the row``. Run 12's
clock-pin slew miss (164 ps on one pin) is gone; the worst clock-pin slew is now
89.5 ps, the clock skew 0.457 ns, the port skew 0.167 ns. The row was removed from
signoff/pending, and a second whole sign-off run on the same database with the
new rows is in the last section below.

The open items, each with its pending row:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, slow
     - -1.569 ns, 47 of 26,970 endpoints, 28.69 ns in all; bank 8's read-data
       register rdata[5] to its own SRAM's A_DIN[29]
   * - hold, every mode
     - -0.214 ns at slow (10 endpoints), -0.159 ns at typical (12), -0.141 ns at
       fast (19); bank 3's read-data register rdata[0] to its own SRAM's A_DIN[0]
   * - slew, every mode
     - 81 pins at slow (worst _276413_/C1, 4.499 ns against 2.507 ns), 9 at
       typical, 2 at fast (bank 8's A_DIN[29], 0.615 ns against 0.38 ns)
   * - capacitance, every mode
     - 17 pins at slow (worst fanout67566/X, 531.5 fF against 300 fF), 12 at
       typical, 4 at fast
   * - bench_bin_interval_cycles
     - 11 cycles against the goal of 7 (LANES = 2)

Everything else passed: lock, design, size, bench, structure, antenna,
placement, coverage (lines 99.4%, branches 98.8%), equivalence, mutants (90%),
grid, crossings, macros, parasitics, corners, gatesim, power, exceptions,
constrained, sdc, routing, rtl, IR drop, DRC (the kit's main rules) and LVS. The
routed design has 126,830 placed cells, 7.41 m of wire, no router violation and a
utilization of 49.4% as the sign-off run counts it.

A probe before the sign-off run
-------------------------------

Before the sign-off run's results came in, a probe (openroad on 5_route.odb with
the round's second extraction, the func SDC and propagated clocks) found the same
worst setup path (bank 8's read-data register into its SRAM, -1.56 ns). Its hold
figures (-0.84 ns on the bin_data inputs, -1.72 ns worst) do not agree with the
sign-off run's, which loads the constraints its own way; the difference was not
traced, and the probe's hold figures are not used anywhere.

The project's scripts in the target
-----------------------------------

After the sign-off step, the target ran the project's scripts on the final
database and the hand-off views (figures from ../make_signoff.log of the run):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/latency/run.sh
     - LATENCY PASS at offsets 0, 3 and 5: 15 cycles from acceptance to the last
       write, bound 17
   * - scripts/four_state.sh
     - FOUR-STATE PASS, 12,993 checks
   * - scripts/scan_shift.sh
     - SCAN SHIFT PASS: chains 0 to 6 with 1,855 flops each and chain 7 with 96,
       each unloading after exactly its length in shifts
   * - scripts/idle_power.sh (typical SPEF of the hand-off views)
     - IDLE POWER PASS: idle 6.031 mW is 7.1% of replay 84.826 mW, limit 15%
   * - scripts/clock_tree.tcl, CTS database
     - clk 2.158 to 2.501 ns, skew 0.343 ns; hclk 0.592 to 0.607 ns; PASS
   * - scripts/clock_tree.tcl, final database with the slow SPEF
     - clk 2.110 to 2.610 ns, skew 0.500 ns; hclk 0.555 to 0.590 ns; PASS
   * - scripts/utilization.tcl, final
     - 46.09% at the floorplan, 49.41% routed; PASS

Run 12's insertion delay miss (2.710 ns) is gone with the clk pin driving the
coarse gates directly, so the clock_insertion_skew row left signoff/pending.
Six of the nine bank slices spread their sinks by more than the plan's 0.25 ns
on the final database (0.26 to 0.35 ns); that is a plan figure, not a limit,
and the skew over the whole tree meets its 0.6 ns.

The second sign-off run
-----------------------

With the frf:clocks:* row removed from signoff/pending (commit 3659769),
``signoff run signoff/frf.toml --record --out build/signoff/frf_14b`` on the same
final database ended::

    SIGNOFF OPEN frf (not signed off): 26 passed; open: slack, electrical,
    goals; not applicable: frozen, rebuilt, levels, faults, record

The clocks check passed all its 24 items, and the open items of mode func carry
the same figures as in the first run (compared item by item; the other modes
were not compared). It read signoff/pending with the
clock_insertion_skew row, a row of the project's own script that the sign-off
command does not judge, which was removed afterwards once scripts/clock_tree.tcl
had passed. Its --record wrote runs/signoff.csv.

Picture
-------

.. image:: images/final_14.png
   :width: 480

scripts/layout_picture.sh on 6_final.odb: the routed layout, every layer up to
TopMetal1.

What comes next
---------------

* The worst setup path and one of the slew misses share a net: bank 8's SRAM
  pin A_DIN[29] has a slew of 1.065 ns at the typical corner against 0.476 ns,
  and the path into it misses by 1.57 ns. The 47 setup endpoints, the 81 slew
  and 17 capacitance pins are few enough for a targeted repair of those nets on
  the routed database, with parasitics extracted after each change; which nets
  they are, and why their wires came out long, is to be read first.
* Repair on extracted wires has to see the new nets' wires: the round's +0.05
  ns on estimates came out as -1.57 ns setup and -0.21 ns hold in the sign-off
  run.
* The column gaps' mouths north of the array are to be kept free of cells
  (see above) before the next full run.
* The route stage takes 4 hours 15 minutes at 14 threads: seven antenna rounds,
  each with its own detailed route, and about 55 minutes of detailed-route
  iterations that run on about one thread (three of 12 to 16 minutes at bank 1's
  corner in the repair round, one of 14 minutes in the first antenna round).
