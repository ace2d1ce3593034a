Run 32: both ECO revisions built again with the mended patch and port steps
===========================================================================

Run 31's ECO 2 failed its sign-off run on structure (ECO 1 gates left reading
a register that ECO 2's patch removed) and electrical (bin_ovl meeting a mux
with no buffer). flow/eco_patch.py (210045d) no longer enters a removed
register through its output, and flow/eco_revision.tcl (58936ec) buffers an
input port that a patch connects to logic (runs/31_eco_electrical.rst). Both
are inputs of both ECO route stages, so ECO 1 and ECO 2 were built again on
run 31's base.

Layout
------

``make signoff NUM_CORES=11 SIGNOFF_CORES=4`` at 739d51d in run 31's
worktree. Every base stage was up to date (run 31's databases, same input
content), so the base's sign-off run and scripts ran again on run 31's final
database while ECO 1 and then ECO 2 were built. The integration note change
of 9481247, committed while the run went on, touches no stage input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - eco1-route (2,005 s)
     - 1,149 cells added and 682 removed by the patch (656 in run 31, whose
       revision sweep removed the other 26 after the patch), no buffer after
       an input port, 159 pins checked for hold (no delay cell), 1,909 nets
       routed again
   * - eco1-repair
     - round 1 setup -0.546 ns with one capacitance pin and 20 antenna
       nets, round 2 +0.218 ns with one antenna net, round 3 +0.218 ns, no
       miss; no rebuffer chain; 47 diodes
   * - eco1-clock-sinks
     - as run 31: pair[0][32]'s Q (300.232 fF) given frf_drive_2, no clock
       pin moved; clk 2.084 to 2.643 ns at slow (skew 0.559 ns), worst clock
       pin slew 61.7 ps at typical
   * - eco2-route (1,961 s)
     - 997 cells added and 934 removed by the patch (891 in run 31: the 43
       cells of the cone behind the removed store_max2[0][11] now go),
       bin_ovl_eco_buffer after bin_ovl, 317 pins checked for hold (7 delay
       cells), 1,929 nets routed again
   * - eco2-repair
     - round 1 setup -2.693 ns with 21 antenna nets (11 rebuffer chains of
       4 or more, 223 buffers, removed), round 2 -0.341 ns with one antenna
       net, round 3 +0.201 ns, no miss; 29 diodes
   * - eco2-clock-sinks
     - no pin within 1% of a capacitance or slew limit, no clock pin moved;
       clk 2.089 to 2.645 ns at slow (skew 0.557 ns), worst clock pin slew
       61.6 ps at typical

Stage times from the logs' dates: ECO 1 from 14:25 to 15:46 (route 33
minutes, repair 30, clock sinks 16, final 2), ECO 2 from 15:50 to 17:02
(route 33, repair 32, clock sinks 4, final 3), beside the sign-off runs.

Sign-off
--------

The base's sign-off run (``signoff run signoff/frf.toml --record -j 4``) on run
31's final database ended::

    SIGNOFF PASS frf: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

with run 31's figures (runs/signoff.csv unchanged for frf), and its seven
script steps passed with run 31's figures (latency, four-state, scan shift,
idle power, clock tree on the CTS and final databases, utilization 50.90%)
as did the hand-off SDC in every mode at slow and fast.

ECO 1's sign-off run (``signoff run signoff/frf_eco1.toml --record -j 4``)
ended::

    SIGNOFF PASS frf_eco1: 30 passed; not applicable: rebuilt, levels,
    faults, record

with setup +0.218 ns, hold +0.032 ns and power 100.085 mW
(runs/signoff.csv). Its 13 steps passed: the hand-off SDC in every mode at
slow and fast (every port endpoint within 1 ps of sign-off), latency 15
cycles, four-state 12,993 checks, scan shift (7 chains of 1,941 to 1,943
flops and one of 95), clock tree (clk 2.084 to 2.643 ns, skew 0.559 ns, no
sink on a branch net; hclk 0.556 to 0.574 ns), utilization 50.97%, and
0.507% of the base's placed cells moved or removed (limit 1%).

ECO 2's sign-off run (``signoff run signoff/frf_eco2.toml --record -j 4``)
ended::

    SIGNOFF PASS frf_eco2: 30 passed; not applicable: rebuilt, levels,
    faults, record

Structure passed (no undriven pin: the cone behind the removed
store_max2[0][11] is gone), electrical passed with port_buffers among its 28
items (bin_ovl_eco_buffer), and frozen passed with the exceptions of f3dd88a.
Setup +0.201 ns (u_input.cur_sof to u_input.st_avg_done[14]), hold +0.032 ns
at fast, worst clock pin slew 61.57 ps at typical (0 of 13,723 pins over 150
ps), clk port skew 0.155 ns at typical, power 100.33 mW (runs/signoff.csv;
run 31's ECO 2 read setup +0.059 ns). Its 13 steps passed: the hand-off SDC
in every mode at slow and fast (every port endpoint within 1 ps of
sign-off), latency 15 cycles, four-state 12,993 checks, scan shift (7 chains
of 1,942 to 1,949 flops and one of 103), clock tree (clk 2.089 to 2.645 ns,
skew 0.557 ns, no sink on a branch net; hclk 0.560 to 0.579 ns), utilization
51.05%, and 0.695% of ECO 1's placed cells moved or removed (7 moved, 934
removed; limit 1%).

``make signoff`` ended with every step passed (frf 7, frf_scripts 7,
frf_eco1 13, frf_eco2 13 steps, 0 failed), from 14:25 to 18:08 at 11 flow
and 4 sign-off threads.

``.ci/run`` at 3f4704e (this record's commit) in a fresh worktree with an empty
HOME, on a machine with nothing else running: 11 passed, 0 failed, 1,376 s
(flow to placement 1,267 s, function checks 189 s beside it).
