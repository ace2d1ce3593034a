Run 30: sinks off the tree's branch nets, laid out again from the clock tree on
==============================================================================

Run 29 left one clock pin over the slew limit at the typical corner,
``u_solver.u_reference.u_det.pair[0][84]$_DFF_P_/CLK`` at 260.73 ps against
150 ps: the tree builder had hung the register on a branch net, and a lift
buffer of the clock tree stage took that net over (clklift_37_out, 605 um).
Run 29's earliest sinks were registers on branch nets too
(runs/29_clock_sinks.rst).

Clock tree stage
----------------

flow/clock_balance.tcl (ffdad29) moves every sink off a branch net (a net that
also drives a buffer, inverter or clock gate with more than one sink below
it) before it balances: each group of up to 8 such sinks within 100 um gets a
sg13g2_buf_16 at the group's centre. It does so again after the chain trim.
scripts/clock_tree.tcl counts the sinks on branch nets and fails on any.

.. list-table::
   :header-rows: 1

   * - CTS database (same placement, run 28's 3_place.odb)
     - Sinks on branch nets
     - clk at slow, estimates
   * - run 28 (clock tree stage before ffdad29)
     - 79, script fails
     - 2.079 to 2.448 ns, skew 0.369 ns
   * - run 30
     - 0, script passes
     - 2.071 to 2.416 ns, skew 0.345 ns

The stage's log reads 95 sinks on 74 branch nets moved to 85 leaf buffers
after the tree, none after the trim, and no lift buffer and no single-sink
buffer needed by the balance (earliest sink 2.071 ns against a lower bound of
2.016 ns). 1,105 delay cells went in front of SRAM input pins, and 242 trunk
nets took the double-width rule. Setup after the stage's repair read -0.34 ns
on placement estimates, hold +0.15 ns.

Repair stage
------------

ECO 1 on run 29's base (its build log; build folders are not committed) passed its revision script
and stopped in the repair stage: round 1's setup repair strung 46 sg13g2_buf_1
(rebuffer71810 to rebuffer71855) within 30 um on the path from
``u_lanes.g_lane[1].u_lane.prod_ii[2]`` to ``prod[24]``. Setup read -0.287 ns
on round 1's extraction and -0.392 ns on round 2's, with that path worst, and
round 3's setup repair stopped with RSZ-0074 (no global route to one pin of
an ECO net on that path). flow/route_repair.tcl (aae7032) now removes every run
of 4 or more rebuffer buffers, each driving only the next, after each setup
repair. On round 1's routed database with round 2's extraction, the procedure
found that chain alone and removed it, and the worst setup slack went from
-0.39 to -0.01 ns (hold +0.07 ns).

Layout
------

``make signoff NUM_CORES=11 SIGNOFF_CORES=4`` in the worktree of run 29,
every stage to placement up to date (run 28's), then from the clock tree
stage on. The clock tree stage and the route stages ran as ``make cts
NUM_CORES=8`` and ``make route NUM_CORES=12`` first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - cts (ffdad29)
     - 4.6 min
     - see above
   * - grt
     - 10.4 min
     - no overflow
   * - route
     - 33.5 min
     - 0 violations
   * - repair (aae7032), 3 rounds
     - 58 min
     - extraction of round 1: setup -2.018 ns, hold +0.039 ns, 45 slew and
       20 capacitance pins, 289 antenna nets; round 2: +0.010 ns, 7
       capacitance pins, 55 antenna nets; round 3: -0.008 ns, 3
       capacitance pins, 16 antenna nets; after round 3 (and its antenna
       round): setup +0.199 ns, hold +0.032 ns, 1 capacitance pin, 1
       antenna net, 1 open net (routed again, then none). No rebuffer
       chain in any round. 756 diodes.
   * - clock_sinks (4223c85)
     - about 25 min
     - before: clk 2.073 to 2.665 ns at slow (skew 0.592 ns), worst clock
       pin slew 60.2 ps at typical; 33 early sinks in u_input given a
       buffer of their own, 2 diodes on net61320, a sg13g2_buf_4 after
       u_banks.g_bank[8].u_bank.rdata[25]; after: clk 2.082 to 2.665 ns
       (skew 0.583 ns), 60.2 ps, no pin over a capacitance or slew limit,
       no antenna net

The clock sink stage's first start (at aae7032) was stopped at once: it
would have stopped on the antenna net (FLW-0883), and 4223c85 gave the
stage the repair stage's last misses.

Sign-off
--------

The first sign-off run (``signoff run signoff/frf.toml --record -j 4``,
runs/signoff.csv) ended::

    SIGNOFF FAIL frf (not signed off): 28 passed; failed: clocks; not
    applicable: frozen, rebuilt, levels, faults, record

The clocks check failed only on its three pending rows, under which nothing
failed any more: the worst clock pin slew is 60.207 ps at the typical corner
in every mode (u_solver.u_intake.g_buffer[0].g_term[9].upper[23], 0 of
13,697 pins over 150 ps), against run 29's 260.73 ps. The rows were removed.
A second sign-off run with the empty pending list, on the same database,
ended::

    SIGNOFF PASS frf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

with the same figures (runs/signoff.csv unchanged). The hand-off SDC script
read the first run's reports. Setup +0.200 ns (func, slow), hold +0.032 ns (fast), +0.108 ns (typical),
+0.239 ns (slow); no slew, capacitance or fanout pin over; no antenna net;
router and DRC clean; IR drop 0.114% (1.37 mV); power 99.72 mW on the
workload; 134,830 placed cells; port skew 0.154 ns.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/latency/run.sh
     - pass, 15 cycles at every offset (bound 17)
   * - scripts/four_state.sh
     - pass, 12,993 checks
   * - scripts/scan_shift.sh
     - pass, chains 0 to 6 with 1,942 flops, chain 7 with 95
   * - scripts/idle_power.sh
     - pass, 6.434 against 92.127 mW (7.0%, limit 15%)
   * - scripts/clock_tree.tcl, CTS database
     - pass, clk 2.071 to 2.416 ns, skew 0.345 ns, no sink on a branch net
   * - scripts/clock_tree.tcl, final database
     - pass, clk 2.082 to 2.665 ns, skew 0.583 ns, no sink on a branch net;
       hclk 0.556 to 0.574 ns
   * - scripts/utilization.tcl
     - pass, 50.90% (46.83% at the floorplan)
   * - scripts/handoff_sdc.sh, 3 modes at slow and fast
     - pass, every port endpoint within 1 ps of the first sign-off run

Layout picture: runs/images/final_30.png (scripts/layout_picture.sh on the
final database).

ECO 1
-----

``make signoff`` went on to ECO 1 on this base. flow/eco_revision.tcl
applied the patch (1,149 cells added, 656 removed, 159 pins checked for hold
with no delay cell; one scan load moved round a removed flop; 26 cells
without a load removed) and routed 1,909 nets again. Its repair stage read
setup -0.546 ns, hold +0.032 ns, one capacitance pin and 22 antenna nets on
round 1's extraction, +0.218 ns and 2 antenna nets on round 2's, and no miss
on round 3's; no rebuffer chain was found. The clock sink stage found clk
at 2.084 to 2.643 ns (skew 0.559 ns) and a worst clock pin slew of 61.7 ps,
and moved nothing. The project's scripts pass on it: latency (15 cycles),
four-state (12,993 checks), scan shift, clock tree (2.084 to 2.643 ns, no
sink on a branch net), utilization (50.97%), moved cells (0.507%, limit 1%),
and the hand-off SDC in every mode at slow and fast.

Its sign-off run (``signoff run signoff/frf_eco1.toml --record -j 4``) was
killed by the kernel's out-of-memory killer (a 12.6 GB process) while the
base's sign-off run and the ECO 2 build shared the machine. Before that its
frozen check failed: the clock tree's sinks differ by
u_solver.u_output.store_max2[0][10] (removed) and [0][11] (added). Bits 10
and 11 of that signed 12-bit maximum are equal, and synthesis keeps one
register for both, [10] in the base's netlist and [11] in ECO 1's.
signoff/frf_eco1.toml lists both names under frozen.except with that reason;
``signoff run signoff/frf_eco1.toml --only frozen`` then passed (a first try
with wildcards for the two names matched neither, so the names are written
out). flow/eco_patch.py does not keep the base's register for an equal new
one; that would avoid the exception.

A second sign-off run of ECO 1 with those exceptions (``signoff run
signoff/frf_eco1.toml --record -j 4``) ended::

    SIGNOFF FAIL frf_eco1 (not signed off): 29 passed; failed: electrical;
    not applicable: rebuilt, levels, faults, record

frozen passed. electrical failed on one pin over its capacitance limit at the
slow corner in modes func, shift and capture:
u_solver.u_reference.u_det.pair[0][32]'s Q at 300.2 fF against 300 fF. The
clock sink stage of ECO 1 read no pin over a limit on its own slow
extraction, so it added nothing there. The hand-off SDC script was not run
against this sign-off run.
