Run 33: the base rebuilt from an empty build folder
===================================================

``make signoff NUM_CORES=13 SIGNOFF_CORES=4`` at 3d6b169, in a fresh worktree
whose build folder was empty, started at 23:18. Run 32's base stages had been
built in runs 28, 30 and 31 at 13, 8, 12 and 11 threads. This run builds every
stage at 13 threads in one make.

The stages from the clock tree on gave run 30's and run 31's figures, line for
line in the repair and clock sink logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan
     - 23:22, 23:24
     -
   * - placement
     - 23:50
     -
   * - clock tree, global route
     - 23:59, 00:19
     -
   * - detailed route
     - 01:29
     - 0 violations
   * - repair, three rounds
     - 03:28
     - extraction of round 1: setup -2.0175 ns, hold +0.0394 ns, 45 slew and
       20 capacitance pins, 289 antenna nets; round 2: +0.0103 ns, 7
       capacitance pins, 55 antenna nets; round 3: -0.0077 ns, 3
       capacitance pins, 16 antenna nets; after round 3: setup +0.1985 ns,
       hold +0.0317 ns, 1 capacitance pin, 1 antenna net, 1 open net (routed
       again, then none); 756 diodes
   * - clock_sinks
     - 04:03
     - before: clk 2.073 to 2.665 ns at slow (skew 0.592 ns), worst clock
       pin slew 60.2 ps at typical, 33 pins to move; after: clk 2.082 to
       2.665 ns (skew 0.583 ns), hclk 0.556 to 0.574 ns, 60.2 ps, 2 diodes
   * - final
     - 04:06
     - 6_final.odb and GDS

The detailed route took 70 minutes and the repair stage 119, against 34 and 58
minutes in run 30 at 12 and 11 threads; the cause was not traced.

At 05:08 the base's sign-off run (4 threads) had passed 16 checks: lock,
design, size, structure, placement, bench, antenna, coverage, crossings, grid,
equiv, macros, electrical, parasitics, slack and corners, with the rest still
running. The base's scripts had passed: latency (15 cycles), four-state (12,993
checks), scan shift (7 x 1,942 and 95 flops), idle power (7.0%, 6.434 against
92.127 mW), the clock tree on the CTS database (clk 2.416 ns, skew 0.345 ns) and
the final one (clk 2.665 ns, skew 0.583 ns, no sink on a branch net) and
utilization. The rest of the sign-off run and both ECO revisions were not
finished in this record. So ``make signoff`` has still not run in one piece
from an empty build folder (README, Status).
