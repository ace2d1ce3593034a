Run 31: pins near a capacitance or slew limit, and ECO names, in the clock sink stage
=====================================================================================

ECO 1 on run 30's base failed its sign-off run on one pin over its
capacitance limit at the slow corner in every mode,
``u_solver.u_reference.u_det.pair[0][32]$_DFF_P_/Q`` at 300.232 fF against
300 fF (runs/30_branch_sinks.rst). The flow's own slow extraction of ECO 1's
repaired database gives the same 300.232 fF for that pin, but the timer's
violator report and its violator count (``report_check_types -max_capacitance
-violators``, ``sta::max_capacitance_violation_count``) left it out, and both
the repair stage and the clock sink stage read those.

Clock sink stage
----------------

flow/clock_sinks_report.tcl (1dc6502) lists the timer's 1,000 worst pins of
each kind (``report_check_types -max_capacitance|-max_slew -max_count 1000``,
whatever their slack), fails on any line that it does not parse, checks the
first pin's slack against the timer's worst slack, and lists a pin whose slack
is under 1% of its limit. On ECO 1's repaired database of run 30 it lists
that pin alone (the next one is at 294.957 fF). A copy of the script that
asks for the verbose report fails with ``ERROR unparsed line in the
capacitance report``, as it should. flow/clock_sinks.tcl mends a load pin
near its slew limit at its net's driver, one buffer per driver.

The ECO 1 build with that change stopped in its clock sink stage with
ODB-0440: its start database, the base's final one, already held frf_drive_1
and its net from the base's run of the stage, so the new net was not made.
Since aafdc17 a new cell or net takes the first name PREFIX_N that the
database does not hold, and the stage's diodes the first prefix
(clock_sinks, clock_sinks2, ...) with no diode under it.

The repair stage still reads the timer's violator counts (its rounds read
no capacitance pin over on ECO 1's extractions of rounds 2 and 3); the clock
sink stage after it is where such a pin is caught.

Layout
------

``make signoff NUM_CORES=11 SIGNOFF_CORES=4`` at aafdc17 in the worktree of
run 30, every stage to the repair stage up to date (run 30's), then from the
clock sink stage on. A first ``make signoff`` at 1dc6502 had built and signed
off the base the same way (SIGNOFF PASS, same figures) and stopped in ECO 1's
clock sink stage on ODB-0440 (above); the figures here are the second run's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock_sinks (base)
     - as run 30: one capacitance pin (u_banks.g_bank[8].u_bank.rdata[25],
       305.5 fF) given frf_drive_1, 2 diodes, 33 early u_input sinks given
       a buffer of their own; after: clk 2.082 to 2.665 ns at slow (skew
       0.583 ns), worst clock pin slew 60.2 ps at typical
   * - eco1-route
     - as run 30's ECO 1: 1,149 cells added, 656 removed, 1,909 nets routed
       again; repair round 1 setup -0.546 ns, round 2 +0.218 ns, round 3 no
       miss; no rebuffer chain; 54 diodes
   * - eco1-clock-sinks
     - pair[0][32]'s Q (300.232 fF) given frf_drive_2, 1 net routed again;
       no clock pin moved; clk 2.084 to 2.643 ns (skew 0.559 ns), worst
       clock pin slew 61.7 ps

The base's clock sink stage named its cells as in run 30 (frf_drive_1,
clksink_1 to clksink_33, clock_sinks_ANTENNA_*); ECO 1's named its buffer
frf_drive_2, and its diode prefix would have been clock_sinks2 (no diode
needed).

Sign-off
--------

The base's sign-off run (``signoff run signoff/frf.toml --record -j 4``) ended::

    SIGNOFF PASS frf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

with run 30's figures (runs/signoff.csv unchanged for frf): setup +0.200 ns,
hold +0.032 ns at fast, worst clock pin slew 60.2 ps at typical, IR drop
0.114%, power 99.72 mW. Every project script passed with run 30's figures:
latency 15 cycles, four-state 12,993 checks, scan shift (7 x 1,942 and 95
flops), idle power 7.0% (6.434 against 92.127 mW), clock tree on the CTS
(2.071 to 2.416 ns) and final (2.082 to 2.665 ns, skew 0.583 ns) databases,
utilization 50.90%, and the hand-off SDC in every mode at slow and fast.

ECO 1's sign-off run (``signoff run signoff/frf_eco1.toml --record -j 4``)
ended::

    SIGNOFF PASS frf_eco1: 30 passed; not applicable: rebuilt, levels,
    faults, record

with setup +0.218 ns, hold +0.032 ns, worst clock pin slew 61.68 ps at
typical (0 of 13,698 pins over 150 ps), port skew 0.157 ns and power
100.09 mW (runs/signoff.csv).
Its project scripts passed: hand-off SDC in every mode at slow and fast
(every port endpoint within 1 ps), latency 15 cycles, four-state 12,993
checks, scan shift, clock tree (clk 2.084 to 2.643 ns, skew 0.559 ns, no
sink on a branch net; hclk 0.556 to 0.574 ns), utilization 50.97%, moved
cells 0.507% against the base (limit 1%).

The base's and ECO 1's sign-off runs shared the machine with the ECO builds
one at a time; the largest process, ECO 1's sign-off command, held 13.9 GB.

ECO 2
-----

ECO 2's synthesis keeps u_solver.u_output.store_max2[0][10] and drops
u_input.pass_ready_line[9] as the base's does, where ECO 1's kept [11] and
pass_ready_line[9] (1_2_yosys.v of the three revisions). signoff/frf_eco2.toml
lists those names under frozen.except (f3dd88a).

ECO 2 was built by the same ``make signoff`` on ECO 1's final database:
997 cells added, 891 removed, 317 pins checked for hold (7 delay cells),
1,930 nets routed again; repair round 1 setup -2.775 ns, round 2 -0.379 ns,
round 3 +0.129 ns with one antenna net, round 4 +0.059 ns and no miss; 37
diodes. Its clock sink stage gave fanout71668/X (297.5 fF against 300 fF,
within 1%) frf_drive_3 and moved no clock pin: clk 2.092 to 2.644 ns at slow
(skew 0.552 ns), worst clock pin slew 62.3 ps at typical.

Its sign-off run (``signoff run signoff/frf_eco2.toml --record -j 4``)
ended::

    SIGNOFF FAIL frf_eco2 (not signed off): 28 passed; failed: structure,
    electrical; not applicable: rebuilt, levels, faults, record

Every other check passed, frozen with the exceptions of f3dd88a among them;
setup +0.059 ns, hold +0.032 ns, power 100.34 mW (runs/signoff.csv).
Structure failed on::

    fail undriven: 1 undriven nets and pins not listed under [[allow]]
    what = "undriven": eco1_273368.A

ECO 2's patch removed u_solver.u_output.store_max2[0][11] (ECO 2's synthesis
keeps the equal [10]) but kept 43 cells of the comparator cone behind that
register's D input, ECO 1's eco1_273368 to eco1_282150 and fanout70284 among
them, and three of them read the removed register's output. A trace of
flow/eco_patch.py's liveness walk on ECO 2's database dump found why: the
register's scan successor, u_solver.u_response.x2_data[30]'s SCD pin, still
reads it in the patch's view (flow/eco_revision.tcl moves that load round it
after the patch), so the walk entered the removed register from its output and
took its whole input cone as live. flow/eco_patch.py no longer enters a removed
register. Run alone on the two database dumps of run 31, it removes those 43
cells in ECO 2's patch (934 cells removed against 891, every other line the
same) and 26 more in ECO 1's (682 against 656: the cone behind the base's
store_max2[0][10], which the revision script's sweep of cells without a load
removed in run 31 after the patch; every other line the same). Neither ECO
has been built with it.

Electrical failed on one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: bin_ovl

ECO 2 is the first revision to read bin_ovl, and its patch put a mux
(eco2_327782) on the port's net with no buffer between, where the base flow
buffers every read input port. flow/eco_revision.tcl now puts a sg13g2_buf_4
after any input port whose net the patch has connected to logic. Run alone on
the final databases of run 31, that step adds bin_ovl_eco_buffer on ECO 2's
and nothing on ECO 1's. It has not been run in an ECO build.

Trial of both mends on ECO 2: flow/eco_revision.tcl at 58936ec with
FRF_ECO_NO_ROUTE=1 (patch, electrical and setup repair, hold, placement; no
route) at 4 threads on ECO 1's final database of run 31, in a folder outside
the build. The patch removed 934 cells, the port step added
bin_ovl_eco_buffer, and the result was written after 981 s. A sign-off run of
that unrouted database (a copy of signoff/frf_eco2.toml with its odb, not
committed; ``--only structure``, then ``--only frozen,electrical``) passed
structure (7 of 7), frozen (8 of 8) and electrical (28 of 28, port_buffers
among them). That is a partial run on an unrouted database, not ECO 2's
sign-off.
