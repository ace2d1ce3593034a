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

Not finished at this record's commit: the hand-off views, the base's sign-off
run and scripts, and both ECO revisions. So ``make signoff`` has
still not run in one piece from an empty build folder (README, Status).
