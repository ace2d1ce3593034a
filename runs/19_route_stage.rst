Run 19: diodes at global route, and repair as a stage of its own
================================================================

Run 19 continues run 18's netlist (synthesis of 1f07151, bank slices mapped on
their own) from its placed database: synthesis, floorplan and placement were
taken from run 18's build folder, whose stage keys match this commit's inputs,
and every stage from the clock tree on ran again, because flow/back_end.mk and
the global route hooks changed. It ran in a worktree with ``NUM_CORES`` pinned
per stage (given below).

What run 18 showed
------------------

* Run 18's global route stage fixed 463 antenna nets on its guides: the first
  iteration of ``repair_antennas -ratio_margin 70`` inserted 392 jumpers on 339
  nets, and later iterations 266 diodes and 14 more jumpers (5_1_grt.log, GRT-0302
  and GRT-0015). Its first detailed route was clean after eight iterations
  (94 minutes at 12 threads), and ``check_antennas`` then found 290 nets on the
  wires. A jumper is a layer change in the global route, which the detailed
  router need not keep; a diode protects the gate whatever the wires become.
* The antenna round in the route session (580 diodes) rerouted the die: its
  first pass read 15,762 violations and took 14 minutes, the third left 99, and
  the fourth, a "guides tiles" iteration, ran on one thread for over two hours
  near bank 4's pins without finishing (runs/18_module_mapping.rst).

Changes
-------

* flow/antennas.tcl: ``repair_antennas -diode_only`` at global route.
* flow/back_end.mk, Makefile: the route stage is the detailed route alone
  (``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, no hook), saved as 5_2_route.odb.
  Repair after routing is ``make repair`` (flow/route_repair.tcl) in a fresh
  session: extraction at the slow and fast corners, the antenna check on the
  wires, repair of the classes that miss, legalization around the other cells,
  the changed nets' wires removed and routed again, the trunk rule off while the
  detailed router runs, in at most FRF_ROUTE_REPAIR_ROUNDS = 2 rounds; then fill
  cells. A trial with no round on run 15's routed database read setup -1.56 ns,
  hold -0.217 ns, 81 slew and 18 capacitance pins, as sign-off read run 14's
  design (-1.57 ns, -0.21 ns, 81 and 17).
* flow/hold_clock_cells.tcl: every cell that drives a clock net is FIRM while
  the diodes are legalized (below).

Global route with diodes only, first try (d37d8d0)
--------------------------------------------------

At 5 threads the stage took 31 minutes. The figures before the antenna step
equal run 18's: no overflow (Metal2 24.07%, Metal3 27.34%, Metal4 4.96%, Metal5
7.34% used), and the stage's setup repair ended at -0.491 ns (56 endpoints,
u_solver.u_response multiplier 2 ``low[33]``), hold at +0.150 ns. The diode-only
repair found 463 nets and inserted 994, 58, 13, 11 and 4 diodes in its five
iterations (27, 9, 4 and 3 nets left after each); two nets were left on the
guides (ANT-0002).

A timing probe of the result (func SDC, slow and fast corners, global-route
parasitics; probe script outside the repository) read setup -0.73 ns (TNS
-25.96 ns, the solver intake's ``upper[1]`` registers, as in run 18) but hold
-0.32 ns at the fast corner, against +0.16 ns on run 18's database, at
u_solver.u_reference.u_det ``pair_even``, ``pair_odd`` and ``join_zero``. The
full clock path showed the cause: clkbuf_8_139__f_solver_clk_trunk_regs drives
0.362 pF against 0.222 pF in run 18, so clkbuf_leaf_901 took 0.614 ns against
0.136 ns and its registers' clock came 0.48 ns late. The legalization of the
1,080 diodes had moved 1,230 cells, 199 of them on clock nets; the trunk buffer
moved 5.3 um, and the incremental global route took its net round a detour (34
guides to 70). The diodes are legalized now with every cell that drives a clock
net held FIRM (3,204 cells), and the ECO revisions' antenna rounds do the same.
The detailed route on this first database was stopped after 14 minutes.

Global-route layer figures
--------------------------

Beside the first try, two copies ran the same stage with higher layer
adjustments at 5 threads each, to see whether the router would move wires to
Metal4 and Metal5 (under 8% used) and shorten the detailed route:

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4-5
     - Derated Metal2 / Metal3 resources
     - Result
   * - 0.2 / 0.05 / 0.05 (flow)
     - 1,359,476 / 1,982,821
     - no overflow after the 30 extra iterations
   * - 0.5 / 0.35 / 0.1
     - 806,039 / 1,345,353
     - overflow left after 30 extra iterations; the router then took the
       double-width rule off trunk nets (GRT-0273) and started again; stopped
       after 45 minutes
   * - 0.65 / 0.5 / 0.15
     - 557,270 / 1,012,959
     - 27 of 30 extra iterations after 45 minutes, no result; stopped

Where the overflow of the higher figures sat was not read (neither run reached
its congestion report). Runs 08 and 09 found such overflow where the column gaps
cross the channels. The flow's layer figures stay.

Global route with the clock tree held (e4770e2)
-----------------------------------------------

At 14 threads the stage took 24 minutes (pin access 4.7 minutes, global route
3.7, repair_design 2.4, repair_timing about 9 on one thread, antennas 1.5). With
3,204 clock tree cells held (FLW-0797), the diode-only repair found 463 nets and
inserted 994, 62, 9, 4 and 1 diodes (30, 7, 3 and 1 nets left after each
iteration); one net was left on the guides. The timing probe read setup
-0.73 ns (TNS -25.75 ns, the intake's ``upper[1]`` registers), hold +0.12 ns at
the fast corner, and 11 slew and 2 capacitance pins over their limits, the worst
slew 3.05 ns against 2.51 ns on u_solver.u_intake ``held_data[33]``'s net, which
carries two of the new diodes.

Detailed route (route stage)
----------------------------

``make route NUM_CORES=13`` from 04:44 to 06:37 (1 hour 50 minutes, 6,574 s in
the stage's log; a one-thread timing probe ran beside it for four minutes). The
iterations followed run 18's: 60,956 violations after the first pass, then 23,960,
about 22,000, 809 and 58, two "guides tiles" iterations (58 to 6), and a
"stubborn tiles" iteration to 0, which ran on all threads for about 11 minutes.
Wire: 7,742,013 um (Metal2 2,383,808, Metal3 3,881,016, Metal4 623,114, Metal5
854,074).

``check_antennas`` on the routed wires found 295 nets (337 pins) over the rule,
against 290 in run 18: the diodes at global route did not change the count, so
the jumpers were not the cause. The violations are the cumulative area ratio on
Metal3 (308 pin entries), Metal4 (89) and Metal2 (17), at gates of every kind
(55 scan flops, 54 nand2_1, 24 inv_1, 24 buf_2 and others); the worst, net61704
at place61704/A, reads 520 against 200 on Metal3 after a Metal3 partial ratio
of 518, a long Metal3 run before the first via up. The global route's check,
with a 70% margin, saw one net. Why its estimate misses these nets was not
settled in this run; the repair stage fixes them on the wires.

Repair stage
------------

``make handoff NUM_CORES=14``, first at e4770e2 from 06:37. The first extraction
(round 1, flow SDC, slow and fast corners) read setup -1.82 ns (TNS -32.55 ns),
hold -0.037 ns, 66 slew and 53 capacitance pins over their limits, and 295
antenna nets. A probe on the same parasitics with the func SDC read the same
setup figure; the worst paths are in u_solver.u_reference.u_det (``partial_low``,
``join_carry``, ``join_low``: from ``left_q[11]`` through a buf_2 on 0.311 pF
and an xnor2_1 on 0.179 pF, whose slew reaches 2.28 ns), then bank 5's
``address_q`` registers and bank 4's A_DIN[30] (-0.62 ns). The round's repair:
repair_design inserted 82 buffers and resized 16 cells (123 capacitance and 47
fanout violations found on the parasitics it could see), repair_timing resized 72
cells and swapped pins on 33 to reach +0.051 ns on its estimates (130 endpoints),
and 89 hold buffers took hold to +0.102 ns; 254 instances were new, resized or
moved and 573 nets were to be routed again; 595 diodes went on the antenna nets.

Its detailed route stopped in the first pass with DRT-1231, a pin without an
access point, on u_solver.u_response.b_term_q[0]'s SCD and place53147/X, nets the
round had not touched. flow/route_repair.tcl now removes the wires of the nets on
such pins and runs the detailed route again (three tries at most), and the stage
started again at a0dfc20.

At a0dfc20 (in the stage's second start, from 07:05) the round's figures were
the same, and the detailed route stopped on DRT-1231 at each of its three tries:
b_term_q[0]/SCD and place53147/X, then _349863_/A1, then _215567_/A2, each
within the first pass. Clearing the named pin's net did not give it an access
point; each try met another pin. The third try's first pass had reached 90% with
67,167 violations before it stopped.

Branch run19 (d801228) takes the repair stage of 75ad657 on the flow of a0dfc20,
so that the stage keys up to the route stage stay those of the routed database.
It removes as well the wires of every net on a row neighbour of a new, resized
or moved cell: 849 such cells (with the round's 595 diodes), 1,907 more nets.
Started at 07:47, it read the same first extraction, and its first try stopped
again on b_term_q[0]/SCD and place53147/X.
Its second try stopped on _350012_/A1. Its third try finished the first pass,
with 79,885 violations (the whole route's first pass had 60,956), and stopped in
the second pass on clkbuf_leaf_953_solver_clk_trunk_regs/X; the stage then failed
at 08:40.

To read the pins, the round was made again in a scratch folder at 4ab8294, which
saves the database before the detailed route (2 threads; the same first
extraction, 849 changed cells and 1,907 neighbour nets), and stopped there. Of the
pins named so far:

* u_solver.u_response.b_term_q[0] (SCD) is where it was, with its master, and so
  is every cell within 3 um in its row and the rows above and below: nothing
  around it changed, yet its pin had no access point in the new session.
* place53147 was resized from buf_8 to buf_16 and moved 23 um by the
  legalization, into a row under clkbuf_leaf_857.
* _215567_ was resized from a21oi_1 to a21oi_2 and moved 4.8 um, beside
  _215571_, which went from nor2b_1 to nor2b_2 and moved as well.
* _349863_ (A1) kept its place and master; _350012_ was not read.

So the error is not only at the round's own cells, and clearing the wires of
the named pins' nets does not give them access points.

A detailed route in a fresh session on the routed database as the route stage
left it, with the trunk rule off and no change (probe script outside the
repository, 4 threads), reached 80% of its first pass with 2 violations and no
DRT-1231 before it was stopped at 09:00. The fresh session alone does not raise
the error; the round's changes (resized and moved cells, new buffers, 595 diodes
and the incremental global route) do, at pins near them and at some pins the
round did not touch. A pin access recomputed
after the round's changes loses some pins that the first detailed route reached. The records of runs 13, 14 and 16, whose repair rounds ran in the
route stage's own session, and the record of the ECO trial name no such error. What the router needs was not found in this run. Next
options, none tried: the round's detailed route with every wire removed and the
guides kept (a whole detailed route, about 1 hour 50 minutes here), or the round
back in the route stage's own session, whose earlier form stalled in its
detailed route (runs/16_closure.rst).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - clock tree (d37d8d0)
     - 14
     - about 9 minutes (03:22 to 03:31)
   * - global route, first try (d37d8d0)
     - 5
     - 31 minutes
   * - global route (e4770e2)
     - 14
     - 24 minutes
   * - detailed route
     - 13
     - 1 hour 50 minutes
   * - repair stage, first round to its detailed route
     - 14
     - about 20 minutes (two extractions of about 3 minutes each, repair,
       legalization, diodes), then about 8 minutes a try (pin access about 5
       minutes) before each DRT-1231

Not done in run 19: a repair round on the routed wires, the final stage, the
hand-off views, the sign-off run and the project's scripts. The routed database
of the route stage (no repair, no fill) is drawn below.

.. image:: images/route_19.png
   :width: 480

Run 19's routed database after the detailed route (5_2_route.odb, before the
repair stage): the solver's cells spread north of the array in clumps, the
channel above the top row of macros is densely wired, and the west column and
the north-east corner are mostly empty.
