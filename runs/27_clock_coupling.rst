Run 27: the bank clock after the repair stage, and a clean build
================================================================

Run 26's final database failed scripts/clock_tree.tcl (skew 0.855 ns, insertion
delay 2.753 ns, against 0.502 and 2.372 ns on the route stage's database; every
bank slice's clock came 0.25 to 0.38 ns later). This record reads the cause
from the extractions, gives the probes that were made on run 19's routed
database (5_2_route.odb of branch run19), the change made to the repair stage,
and run 27: one ``make signoff NUM_CORES=14`` in a fresh checkout.

Cause read from the extractions
-------------------------------

Slow-corner extractions (flow/extract.tcl) of run 19's routed database
(``route``) and of run 26's round-1 database after its open nets were routed
again (``run 26``) were compared net by net (a script outside the repository
that sums each net's resistors and its coupling to each other net):

* 176 clock nets have a different resistance after run 26's round, that is,
  the round's detailed route removed and routed them again: with the trunk's
  double-width rule off, they were drawn at single width, and on longer paths.
  The largest: ``clknet_1_1_0_banks_clk_trunk`` +674 ohm, ``net64678`` +363 ohm
  and +0.100 pF, ``clknet_3_2_0_banks_clk_trunk`` +243 ohm,
  ``clknet_6_23_0_banks_clk_trunk`` +215 ohm, ``clknet_0_banks_clk_trunk``
  +126 ohm.
* 807 signal nets that the round routed again couple to clock nets where they
  did not before, 7.4 pF in all. ``clknet_6_22_0_banks_clk_trunk`` kept its
  wires (the same length, 1,335 against 1,341 um, and the same 1,250 ohm) and
  went from 0.170 to 0.266 pF, 0.04 pF each from three such nets.

``net64678`` is the trunk between ``wire64679`` (a buf_16 of the tree stage) and
``clkbuf_0_banks_clk_trunk``, so it feeds every bank slice. A min-delay path
into bank 7's A_DIN[0] (OpenSTA, slow Liberty, the SPEF of each database) shows
what it costs: the stage ``wire64679/X`` to ``clkbuf_0_banks_clk_trunk/X`` took
0.262 ns on run 19's route and 0.461 ns after ``net64678`` was routed again
(0.204 against 0.311 pF on ``wire64679/X``), and the flop's clock came at
1.902 against 2.133 ns.

Probes
------

All on run 19's routed database, four to six threads, scripts outside the
repository with the repair stage's procedures. A "prime" detailed route is the
session's first one on the unchanged database, as the repair stage begins.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - Clock wires copied as special wires, clock nets marked special while the
       router runs (so that it cannot remove them)
     - prime route: 6,276 Metal Spacing violations after the first iteration,
       6,275 after the second, all at clock wires on Metal2 and Metal3; the
       router does not judge the copies as it judged the wires. With only the
       371 nets on the trunk rule held, 146 such violations, and then
       openroad stopped with signal 11 in ``dbITerm::setAccessPoint`` while the
       router wrote its access points back. Not used.
   * - Trunk rule kept on while the router runs
     - prime route: 472 Metal Spacing violations after two iterations, on the
       trunk nets themselves and against VSS; a full route would remove those
       nets (runs/12_clock_balance.rst). Not used.
   * - The 807 nets above minus 132 that exist only in run 26 (675) routed again
       at double spacing on Metal2 to Metal5 (the change below)
     - prime and probe route clean (0 violations); 674 nets took the rule and
       the global router dropped it on 159 for congestion (GRT-0273). Only one
       clock net changed its resistance by more than 4 ohm: ``net64678``, which
       the probe's own list held, since it has no clock name. The two trunk nets
       that every prime route of runs 21 to 26 broke were open again
       (``clknet_3_4_0_solver_clk_trunk_regs``,
       ``clknet_8_134__leaf_solver_clk_trunk_regs``). clock_tree.tcl: skew 0.778
       ns, insertion delay 2.653 ns, against 0.839 and 2.737 ns for run 26's
       round 1 on the same script and corner.

Change to the repair stage (ccc9a7b, b95cec9)
---------------------------------------------

* Nets that a round routes again take a rule of double spacing on Metal2 to
  Metal5 for their detailed route (frf_space_unrouted), which is taken off
  after it (frf_unspace, flow/route_procs.tcl). Each such net keeps twice the
  minimum spacing to every wire beside it, clock wires among them. ccc9a7b set
  the rule before the global route; in run 27's first start of the repair
  stage the global router then dropped it from one net at a time for
  congestion (GRT-0273), about two nets a minute on 2,804 nets, and that start
  was stopped after 22 minutes in that global route. b95cec9 sets the rule
  after the global route.
* The setup repair aims 0.2 ns over instead of 0.05 ns.
* The antenna round on routed wires runs only after the last round; earlier
  rounds leave their antenna nets to the next round's diodes. Run 26's antenna
  round after round 1 stalled in the router's fourth iteration.

The router may still remove and route again a clock net that keeps its wires,
as run 26's did 176 times; the change does not prevent that.

Run 27: a clean build
---------------------

``make signoff NUM_CORES=14`` in a fresh worktree of 4ede2a7, with no build
folder. The stages before the repair stage have the same inputs at 4ede2a7 and
at b95cec9, and their keys were not rebuilt after it. The repair stage ran three
times:

1. with 4ede2a7's scripts, stopped once its first extraction had been read,
   to take in ccc9a7b;
2. with ccc9a7b's, stopped in round 1's global route (above);
3. with b95cec9's, which is the stage recorded here.

make was then stopped after the hand-off views and started again, so that the
sign-off run and the project's scripts ran beside each other as 76d6a96's
Makefile has them; every stage before was up to date in that start.

Stage times, from the results' file times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 4
   * - constraints and floorplan
     - 1
   * - placement
     - 30
   * - clock tree
     - 8.5
   * - global route
     - 27
   * - detailed route (5_2_route.odb, 14 threads)
     - 53.5
   * - repair stage (two rounds, antenna round, last extraction)
     - 56
   * - final stage
     - 3
   * - hand-off views
     - 5

The flow to the hand-off views took 3 hours 8 minutes of stage time. Run 19's
detailed route took 110 minutes at 13 threads.

The repair stage's rounds (its own log, FLW-0792 and the lines after it;
extraction at the slow and fast corners, func SDC of the flow):

.. list-table::
   :header-rows: 1

   * - Round's extraction
     - Setup (ns)
     - Hold (ns)
     - Slew / cap pins
     - Antenna nets
     - Open nets
     - What the round then did
   * - 1 (route stage's database after the session's first detailed route)
     - -0.955 (TNS -19.95)
     - -0.032
     - 37 / 34
     - 305
     - 1
     - 618 diodes; 37 drivers sized up; repair_design 183 buffers; setup
       repair 30 buffers, 46 resized, 19 pin swaps, to +0.21 ns on the
       estimates; 10 hold buffers; 976 cells new, resized or moved, 967 nets
       routed again (2,804 nets without wires at double spacing); detailed
       route 17,077, 1,060, 841, 10, 0 violations, 9 minutes
   * - 2
     - +0.174
     - +0.036
     - 9 / 13
     - 48
     - 2
     - 152 diodes; 13 drivers sized up; +0.17 ns on the estimates; 165 cells
       changed, 82 nets routed again; then the antenna round: 26 diodes, 81
       nets, detailed route 881, 41, 23, 9, 0 violations
   * - 3 (reported only)
     - +0.162
     - +0.012
     - 0 / 2
     - 2
     - 0
     - 796 diodes of the session named repair_ANTENNA_*; fill cells

Round 1's setup repair met +0.21 ns on the estimates and round 2's extraction
read +0.174 ns, where run 26's round met +0.057 ns and its extraction read
-0.605 ns.

Clock tree of run 27
--------------------

scripts/clock_tree.tcl, slow corner:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Insertion delay (ns)
     - Skew (ns)
   * - route stage's database (5_2_route.odb), with the SPEF of round 1's
       slow extraction (that database after the session's first detailed
       route, one net open)
     - 2.697 (pass)
     - 0.688 (fail)
   * - final database, hand-off slow SPEF
     - 2.706 (fail, limit 2.7)
     - 0.683 (fail, limit 0.6)

The repair stage changed the clock by 9 ps of insertion delay and 5 ps of
skew; run 26's stage had added 0.38 ns and 0.35 ns. The skew of run 27 is the
route stage's: its earliest sinks come at 2.024 ns and its latest at
2.706 ns, u_det's partial registers 14 cells deep. Banks 3, 4, 5, 7 and 8
spread by 0.29 to 0.41 ns.

The clock tree stage's own figures (scripts/clock_tree.tcl on 4_cts.odb,
placement estimates) were 2.422 ns and 0.368 ns: the tree misses once its wires
are extracted, by about 0.3 ns of skew, before the repair stage begins.

Sign-off run and project scripts on run 27
------------------------------------------

make ran the sign-off run (``signoff run signoff/frf.toml --record -j 8``) and
the project's scripts side by side; the step logs took 50 minutes from the
hand-off views. The sign-off run used the pending list of 4ede2a7, and ended::

    SIGNOFF FAIL frf (not signed off): 24 passed; failed: slack, clocks; open:
    antenna, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

* slack: every mode and corner met. Setup +0.1615 ns in mode func at the slow
  corner, hold +0.0122 ns at the fast corner (+0.0795 ns typical, +0.1703 ns
  slow). The check failed only on the pending row of run 26's misses:
  ``fail pending/*: nothing fails under the pending row frf:slack:*: remove
  the row``. The row is removed.
* clocks: ``fail slew/func/typ_1p20V_25C: 193.57 ps (at most 150),
  u_solver.u_reference.u_det.partial_low[0][66]$_DFF_P_/CLK; 1 of 13696 pins
  over``, the same in modes shift and capture. That flop ends
  ``clknet_8_33__leaf_solver_clk_trunk_regs``, 0.302 pF and 1,130 ohm in round
  1's slow extraction and 0.275 pF and 1,130 ohm in the hand-off SPEF: a wire
  of the clock tree stage, which the repair stage kept. It now has a pending row.
* electrical: ``fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
  place60307/X 303.5 fF (at most 300), fanout69148/X 303.1 fF`` (the same in
  every mode; none at typical or fast, no slew pin over).
* antenna: ``net69145 on Metal3 at fanout69145/A (ratio 1499.32, at most
  200.00), net69200 on Metal3 at _180639_/A (ratio 268.19, at most 200.00)``.
* lock: not applicable in this worktree, which has no locked copy beside it.
* The other 24 checks passed, DRC (main rules) and LVS among them. The run's
  figures are in runs/signoff.csv (--record).

Project scripts (make's step logs):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/latency/run.sh
     - pass, 15 cycles against 17 at offsets 0, 3 and 5
   * - scripts/four_state.sh
     - pass, 12,993 checks
   * - scripts/scan_shift.sh
     - pass, 8 chains (6 x 1,942, 1,941 and 95 flops)
   * - scripts/idle_power.sh
     - pass, idle 5.899 mW is 6.4% of replay 92.197 mW (limit 15%)
   * - scripts/clock_tree.tcl, 4_cts.odb
     - pass, clk 2.422 ns and 0.368 ns
   * - scripts/clock_tree.tcl, final database, hand-off slow SPEF
     - fail, clk 2.706 ns (limit 2.7) and 0.683 ns (limit 0.6)
   * - scripts/utilization.tcl
     - 50.97%, +4.14 points on the floorplan's 46.83%
   * - scripts/handoff_sdc.sh, each mode at slow and fast
     - pass, 877 to 1,507 port endpoints within 1 ps of sign-off in all six

ECO 1 in the same make
----------------------

make built ECO 1 on run 27's final database beside the base's steps. Its
session (flow/eco_revision.tcl, 14 threads) computed the patch in 506 s, left
-1.14 ns on placement estimates after the setup repair of its new logic
(``RSZ-0062 Unable to repair all setup violations``), placed its new cells and
removed the wires of 1,583 nets, and then stopped with signal 11 in
``global_route -end_incremental``. ECO 2 was not built. The cause was not
traced.

What is left after run 27
-------------------------

* The repair stage stopped at its bound of two rounds with 2 capacitance pins
  and 2 antenna nets; the bound is now three rounds (flow/back_end.mk). Not run
  yet.
* The clock tree: skew and insertion delay on the extracted tree, and one
  clock pin's slew at typical, come from the clock tree and route stages. The
  tree stage's estimate reads 0.368 ns of skew, the extraction 0.688 ns.
* ECO 1's crash in the incremental global route, and its setup.
* The whole make took 3 hours 8 minutes of stage time to the hand-off views
  and 50 minutes for the steps after them, with the repair stage's starts that
  were stopped left out.
