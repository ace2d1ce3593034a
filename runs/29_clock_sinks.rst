Run 29: the clock sink stage on run 28's database
=================================================

Run 28's extracted clock tree missed its skew limit by 7 ps (0.607 ns, latest
sink 2.627 ns, earliest 2.019 ns at the slow corner), and one clock pin,
``u_solver.u_reference.u_det.pair[0][84]$_DFF_P_/CLK``, had a slew of 260.73 ps
at the typical corner against 150 ps. A probe of the final database showed the
cause of both:

* The earliest four sinks of clk (2.019 to 2.035 ns) hang on branch nets,
  ``clknet_8_*__leaf_solver_clk_trunk_regs``, next to the leaf buffers of the
  level below, and so miss one buffer delay.
* pair[0][84] hangs on ``clklift_37_out``, the output of one of the clock tree
  stage's lift buffers (flow/clock_balance.tcl). The lift buffer sits beside
  the buffer that it follows, at (2065, 1342) um, and its net runs about 400 um
  south to three leaf buffers and the flop (0.245 pF at the typical corner;
  18 of its 27 SPEF resistors, of 20 to 106 ohm, lie in series to the flop's
  pin).

flow/clock_sinks.tcl (``make clock_sinks``, 0f1eceb) is a stage after the
repair stage. It extracts the database at the typical and slow corners, as
sign-off does, and gives a sg13g2_buf_16 of its own, beside the register, to
each clock pin over 142.5 ps of slew at typical or more than 0.585 ns before its
clock's latest sink at slow. The stage's report read 260.731 ps at pair[0][84],
the figure of the sign-off run. It writes 6_1_fill.odb, which the final stage
now reports and streams.

Trials
------

Three runs of the stage on run 28's repaired database (5_route.odb), each at
13 threads. The first two were stopped after their second extraction, and
their scripts were changed as below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins given a buffer
     - clk sinks at slow, after
     - Worst clock pin slew at typical, after
   * - 1: every pin over 135 ps or before the window
     - 7: the four early sinks on branch nets, one early sink on a leaf of
       a gated term clock, pair[0][84], and u_banks.g_bank[4].u_bank.first
       (139.6 ps, on the bank trunk net clknet_6_22_0_banks_clk_trunk)
     - 2.043 to 2.703 ns, skew 0.660 ns
     - 98.6 ps
   * - 2: 142.5 ps; a net left with clock cells alone and 400 um or more
       takes the tree's trunk rule
     - 6 (all but the bank flop); clklift_37_out took the trunk rule
     - 2.043 to 2.873 ns, skew 0.831 ns
     - 139.6 ps
   * - 3 (0f1eceb): 142.5 ps; pins on a net of 400 um or more left alone
     - 5: the four early sinks on branch nets and the one on the term clock's
       leaf; pair[0][84] left alone (its net spans 605 um)
     - 2.043 to 2.627 ns, skew 0.584 ns
     - 260.7 ps (pair[0][84], unchanged)

Routing clklift_37_out again after detailed routing made it much worse than
the route stage had made it: the sum of its SPEF resistances at the slow
corner went from 1,109 ohm to 1,605 ohm in trial 1 and 2,122 ohm in trial 2,
and the sinks of its three leaves came 0.164 and 0.338 ns later. In trial 1
the bank trunk net, routed again, made the bank slices' sinks 0.008 to 0.27 ns
later. Trial 3 routes only the five short nets again. Its stage took 19
minutes: two extractions and reports before, the detailed router's first read
of the database, legalization of the five buffers (4.7 to 24.1 um from their
registers), a detailed route of the five nets (13 violations in the first
pass, none at the end), and two extractions after.

A mend of pair[0][84] belongs to the clock tree stage, where the register is
hung on the lift buffer's net; it would mean laying the block out again from
the clock tree on, and has not been done.

Sign-off
--------

``make signoff NUM_CORES=11 SIGNOFF_CORES=4`` in the same worktree at 0f1eceb:
every stage up to the repair stage up to date (run 28's), then the clock sink
stage (trial 3), the final stage and the hand-off views. The sign-off run
(``signoff run signoff/frf.toml --record -j 4``, 61 minutes, runs/signoff.csv)
ended::

    SIGNOFF OPEN frf (not signed off): 28 passed; open: clocks; not
    applicable: frozen, rebuilt, levels, faults, record

The clocks check is open on its three pending rows, the same pin at 260.73 ps
in each mode. Setup +0.198 ns (func, slow), hold +0.087 ns (fast), +0.160 ns
(typical), +0.255 ns (slow); no slew, capacitance or fanout pin over; no
antenna net; 0 router violations; DRC clean; IR drop 0.12% (1.415 mV); power
99.4 mW on the workload; 135,252 placed cells; utilization 50.94%; port skew
0.19 ns.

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
     - pass, 6.133 against 91.816 mW (6.7%, limit 15%)
   * - scripts/clock_tree.tcl, CTS database
     - pass, clk 2.079 to 2.448 ns, skew 0.369 ns
   * - scripts/clock_tree.tcl, final database
     - pass, clk 2.043 to 2.627 ns, skew 0.584 ns (limit 0.6); hclk 0.556 to
       0.575 ns
   * - scripts/utilization.tcl
     - pass, 50.94% (46.83% at the floorplan)
   * - scripts/handoff_sdc.sh, 3 modes at slow and fast
     - pass, every port endpoint within 1 ps of sign-off

Layout picture: runs/images/final_29.png (scripts/layout_picture.sh on the
final database).
