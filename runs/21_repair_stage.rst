Runs 21 to 24: the repair stage on run 19's route
=================================================

Run 21 is the repair stage (flow/route_repair.tcl) run again on run 19's routed
database (5_2_route.odb, the route stage's result of branch run19), with the
changes below, followed by the final stage, the hand-off views and a whole
sign-off run. It was made in the run19 worktree with
``make handoff NUM_CORES=13 FRF_ROUTE_REPAIR_ROUNDS=1``; the stages before the
repair were not rebuilt, since their inputs had not changed. The stage's
scripts as run are those of branch run19 at 8ba1c32 (hand-off scripts from f43cea1); main carries the same
stage with its procedures moved to flow/route_procs.tcl.

What run 19's repair round left
-------------------------------

Run 19's round (runs/20_estimates.rst) judged the nets that it changed at no
wire, routed every clock and signal net again with the trunk's double-width rule
off, and stopped its antenna round on DRT-1231. Three of its misses at sign-off
trace back to that:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause read from the run
     - Change in this run
   * - setup -0.919 ns, 58 capacitance pins at slow
     - the worst path and the worst pin (wire69173, 852 fF) run through buffers
       that the round put in on nets it judged at no wire (EST-0027)
     - placement estimates, scaled per corner (flow/set_rc.tcl), under the
       extracted parasitics, so that each changed net is judged on an estimate
       of its wire
   * - clock skew 0.681 ns against 0.6 ns (scripts/clock_tree.tcl, hand-off
       SPEF at slow)
     - the same script on the route stage's database, with the round's first
       slow extraction, read 0.535 ns, so the full detailed route of the round
       added the difference when it routed the clock nets again without the
       trunk rule
     - clock nets keep the route stage's wires through the round's detailed
       route, unless the round changed their pins
   * - 165 antenna nets, and the antenna round stopped on DRT-1231
     - the round had renamed its new diodes between two detailed routes of one
       session, and DRT-1231 named exactly those diodes under their names from
       before the renaming; a probe in a session of its own without renaming
       (runs/20_estimates.rst) routed three passes without the error
     - diode names are settled after the last detailed route of the session;
       before it, the earlier sessions' diodes are held under other names so
       that repair_antennas cannot take their names; the wires around the
       antenna round's new diodes are removed before its detailed route

Two starts that were stopped
----------------------------

* The first start (b3e851c) read the extracted parasitics over the placement
  estimates before the round's diodes, and repair_design then stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``. The parasitics are now
  estimated and read after repair_antennas (55291f6).
* The second start (55291f6) repaired as run 19's round did, with sizing, pin
  swaps, cloning and load splitting for setup. On the estimates it ended at
  setup -0.14 ns and hold +0.10 ns, 12 slew and 29 capacitance pins over. The
  legalization that followed moved a new cell by up to 179.6 um. Read back from
  the database that the stage saved before its detailed route, with the same
  estimates under the same extraction, setup was -0.610 ns (probe
  worst_r1.tcl), on a path through u_det whose first gate is a nand2_2, the
  library's strongest nand2, on 337 fF (1.66 ns slew), and a second nand2_2 on
  210 fF further on. A probe (setup_r1.tcl) repaired that database again with
  the buffer move added: 4 buffers, 4 sized up, 5 pin swaps in 19 s, setup
  +0.05 ns; after a second legalization, repair_timing found no violation. The
  start was stopped 10 minutes into its detailed route.

The round now repairs and legalizes twice, and its setup repair may buffer
(8ba1c32).

The round
---------

The stage's own lines (log 5_3_repair.log of the run19 worktree):

.. code-block:: text

   [INFO FLW-0792] round 1: setup -1.8217 ns, hold -0.0368 ns, 66 slew and 53 capacitance pins over, antenna check 295
   [INFO FLW-0796] repair_1: 584 diodes at a ratio margin of 50%
   [INFO RSZ-0038] Inserted 187 buffers in 220 nets.
   [INFO RSZ-0094] Found 208 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 27 buffers.
   [INFO RSZ-0051] Resized 36 instances: 36 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 88 hold buffers.
   max displacement          179.6 u
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0036] Found 67 capacitance violations.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   max displacement            0.0 u
   worst slack max 0.05
   worst slack min 0.10
   [INFO FLW-0803] round 1 on estimates for changed nets: 12 slew and 29 capacitance pins over
   [INFO FLW-0795] round 1: 928 new, resized or moved instances, 932 nets to route again
   [INFO FLW-0800] wires of all 128605 routed signal nets removed, 3211 clock nets keep theirs: ...

The second repair_design found 13 slew and 67 capacitance pins within its 10%
margins and changed nothing. Those pins are on nets that keep their extracted
parasitics, and the resizer plans its buffering on its own estimate of the
net, which stays under the limit where the extraction is over it.

The diode count at a ratio margin of 50% (584) came out below run 19's round
at no margin (595); the antenna check before it counted 295 nets over the
rule in both runs.

The detailed routes
-------------------

The round's detailed route, with 128,605 signal nets cleared and the 3,211
clock nets kept, converged in 34 minutes at 13 threads (run 19's round: 1 hour
15 minutes on a loaded machine):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54037.
   [INFO DRT-0199]   Number of violations = 16807.
   [INFO DRT-0199]   Number of violations = 13581.
   [INFO DRT-0199]   Number of violations = 586.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 122 net violations.

The antenna round in the same session put 232 diodes on those nets, removed
the wires of 4,851 nets around them (their own, 1,905 of cells beside them,
3,631 across them) and routed again without DRT-1231, in about 20 minutes:

.. code-block:: text

   [INFO FLW-0796] repair_1b: 232 diodes at a ratio margin of 0%
   [INFO FLW-0802] around 232 cells: 1905 nets of cells beside them and 3631 nets across them added, wires of 4851 nets removed
   [INFO DRT-0199]   Number of violations = 24001.
   [INFO DRT-0199]   Number of violations = 3025.
   [INFO DRT-0199]   Number of violations = 2377.
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 54 net violations.

So a detailed route later in a session, on wires that an earlier detailed
route of the same session made, ran through with the wires around its new
cells removed and its diodes unrenamed.

The extraction after it
-----------------------

.. code-block:: text

   [INFO FLW-0792] round 2: setup -1.6449 ns, hold -0.0367 ns, 47 slew and 38 capacitance pins over, antenna check 54

.. list-table:: Slow and fast extraction of the stage (flow SDC)
   :header-rows: 1

   * - Figure
     - Route stage (round 1's extraction)
     - Round's estimates after its repairs
     - After the round (round 2's extraction)
   * - Setup, slow
     - -1.822 ns
     - +0.05 ns
     - -1.645 ns
   * - Hold
     - -0.037 ns
     - +0.10 ns
     - -0.037 ns
   * - Slew and capacitance pins over
     - 66 and 53
     - 12 and 29
     - 47 and 38
   * - Antenna nets
     - 295
     - not judged
     - 54

The repairs were judged on parasitics that the detailed route then threw away.
With every signal net routed again, each net got new wires, and the worst path
after it (probe worst_r2.tcl, 5_route.odb with round 2's slow extraction, TNS
-6.59 ns) ends at bank 7's ``address_q[5]`` through a nand3_1 driving 297 fF
at a 3.99 ns slew, a net that the round had not changed. 89 slew and
capacitance violations in that report sit mostly on such rerouted nets, many of
them with diodes of the global route stage on them.

The stage was stopped before its fill cells had been extracted for the open-net
check; its database and extractions are kept outside the checkout for the
record. A hand-off extraction of that database afterwards (capacitance-only
scaling, as sign-off does) found seven clock nets open: five trunk nets on the
double-width rule (for example ``clknet_3_4_0_solver_clk_trunk_regs``) and two
gate outputs (flow/open_nets.py). All seven had kept their wires through the
round, so the detailed route, which runs with the trunk rule off, broke wires
that it was meant to leave alone. scripts/clock_tree.tcl on that extraction
read 0.729 ns of skew and failed on the unannotated trunk nets.

Run 22: one detailed-route session
----------------------------------

The antenna round above showed that a detailed route later in the same
session routes changed nets on a routed database without DRT-1231. Run 22
(d9c962b's stage without its open-net step; branch run19 at 274ed5c) therefore
started the session with a detailed route of the unchanged database, which
found and mended 2 violations in 4 minutes 27 seconds, and then routed, in each
round, the changed nets with the wires of every net on a cell beside or under a
changed cell removed as well. FRF_ROUTE_REPAIR_ROUNDS was 2.

.. code-block:: text

   [INFO FLW-0792] round 1: setup -1.7898 ns, hold -0.0079 ns, 66 slew and 53 capacitance pins over, antenna check 295
   worst slack max 0.07
   worst slack min 0.10
   [INFO FLW-0803] round 1 on estimates for changed nets: 12 slew and 29 capacitance pins over
   [INFO FLW-0795] round 1: 924 new, resized or moved instances, 924 nets to route again
   [INFO FLW-0802] around 924 cells: 6477 nets of cells beside them and 5937 nets across them added, wires of 10861 nets removed
   [INFO DRT-0199]   Number of violations = 40869.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 151 net violations.
   [INFO FLW-0796] repair_1b: 323 diodes at a ratio margin of 0%
   [INFO FLW-0802] around 323 cells: 2417 nets of cells beside them and 4287 nets across them added, wires of 5883 nets removed
   ...
   [INFO FLW-0792] round 2: setup -1.4097 ns, hold -0.0630 ns, 48 slew and 35 capacitance pins over, antenna check 61

No detailed route stopped on DRT-1231 (round 1's took 18 minutes 49 seconds at
13 threads). But the nets taken along with the changed ones were nearly as
damaging as routing everything: about 16,700 nets, many of them long nets whose
pins merely span a changed cell, got new wires, so the round's repairs again did
not hold (setup +0.07 ns on the estimates, -1.41 ns extracted), and those
reroutes also made the new antenna violations. Run 22 was stopped in its second
round.

Run 23: the changed nets alone
------------------------------

Run 23 (c3a05aa's stage; branch run19 at d3bb372) keeps run 22's detailed
route at the start of the session, and each round's detailed route then takes
only the nets whose wires the round removed: the nets of new, resized or moved
cells, the diodes' nets and the open nets, which the extraction now lists
(flow/open_nets.py on each round's slow extraction), with the stage's retry on
DRT-1231 as the fallback. FRF_ROUTE_REPAIR_ROUNDS was 2.


.. code-block:: text

   [INFO FLW-0805] 2 open nets in .../5_3_repair_1_slow.spef
   [INFO FLW-0792] round 1: setup -1.7898 ns, hold -0.0079 ns, 66 slew and 53 capacitance pins over, antenna check 295
   [INFO FLW-0796] repair_1: 584 diodes at a ratio margin of 0%
   worst slack max 0.07
   worst slack min 0.10
   [INFO FLW-0795] round 1: 924 new, resized or moved instances, 924 nets to route again
   [INFO ANT-0002] Found 50 net violations.
   [INFO FLW-0796] repair_1b: 105 diodes at a ratio margin of 0%
   [INFO FLW-0805] 1 open nets in .../5_3_repair_2_slow.spef
   [INFO FLW-0792] round 2: setup -2.2166 ns, hold -0.0857 ns, 63 slew and 47 capacitance pins over, antenna check 6
   [INFO FLW-0796] repair_2: 7 diodes at a ratio margin of 0%
   worst slack max 0.08
   worst slack min 0.10
   [INFO FLW-0795] round 2: 235 new, resized or moved instances, 491 nets to route again
   [INFO ANT-0002] Found 6 net violations.
   [INFO FLW-0796] repair_2b: 9 diodes at a ratio margin of 0%

Run 23 was stopped during round 2's antenna round, once the cause below was
found.

The two open nets on the first extraction are clock trunk nets
(``clknet_3_4_0_solver_clk_trunk_regs`` and
``clknet_8_134__leaf_solver_clk_trunk_regs``): the session's first detailed
route, with the trunk rule off, mended two violations in 4 minutes 27 seconds
and broke those two nets doing it. The round routed them again from scratch.
Each detailed route now took minutes (round 1's: 7 minutes 11 seconds at 13
threads, none stopped on DRT-1231), and the antenna nets fell from 295 to 50
and then 6, since few long nets were routed again.

Setup did not follow. The worst path on round 2's extraction (probe
worst_r23.tcl on the round's routed database and slow extraction, TNS -6.95 ns)
ends at bank 7's ``address_q[5]`` through ``_261956_``, a nand3_1 that drives
347 fF at a 4.68 ns slew; its neighbours ``address_q[9]`` and ``address_q[4]``
follow at -1.77 and -1.49 ns behind nand3_1 gates on 306 and 289 fF. On the
route stage's database the same net (``_013049_``) was 11.7 fF: the nand3_1
drove place52940, a buf_1 beside it, which drove the 500 um run to the flop.
The round's setup repair removed that buffer (``RSZ-0059 Removed 6 buffers``),
so the nand3_1 now drives the whole run. Run 21's round had removed it too
(295 fF there). A probe (spef_keep.tcl) on round 2's database shows how the
session judges such a net:

.. list-table::
   :header-rows: 1

   * - Parasitics in the session
     - Worst setup
     - Path through ``_261956_``
   * - round 2's extraction only
     - -2.217 ns
     - -2.217 ns
   * - placement estimates (flow/set_rc.tcl)
     - -0.733 ns
     - +0.526 ns
   * - estimates, then the extraction read over them
     - -2.217 ns
     - -2.217 ns
   * - after repair_design (16 buffers, 10 resized)
     - -1.769 ns
     - +1.406 ns
   * - after one pass of repair_timing
     - -0.380 ns
     - +2.769 ns

So the extraction read over the estimates holds in the session, and the
repairs see and fix such nets. But a net that a repair creates or changes is
judged on its placement estimate, and for this 500 um run in the crowded
channel that estimate was a third of the extracted load. Removing a buffer
from a long net is exactly such a change, and it cost 2.2 ns. Run 24 takes the
unbuffer move out of the setup repair (3a82949).

Run 24: no buffer removal
-------------------------

Run 24 is run 23 with the setup repair's move sequence at sizeup, swap,
buffer, clone and split (3a82949; branch run19 at 13a63a2), with
FRF_ROUTE_REPAIR_ROUNDS at 2.

.. code-block:: text

   [INFO FLW-0805] 2 open nets in .../5_3_repair_1_slow.spef
   [INFO FLW-0792] round 1: setup -1.7898 ns, hold -0.0079 ns, 66 slew and 53 capacitance pins over, antenna check 295
   [INFO RSZ-0038] Inserted 186 buffers in 219 nets.
   [INFO RSZ-0040] Inserted 24 buffers.
   [INFO RSZ-0051] Resized 42 instances: 42 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 85 hold buffers.
   worst slack max 0.07
   worst slack min 0.10
   [INFO FLW-0795] round 1: 927 new, resized or moved instances, 921 nets to route again
   [INFO ANT-0002] Found 53 net violations.
   [INFO FLW-0796] repair_1b: 130 diodes at a ratio margin of 0%
   [INFO FLW-0805] 3 open nets in .../5_3_repair_2_slow.spef
   [INFO FLW-0792] round 2: setup -0.2874 ns, hold -0.0670 ns, 36 slew and 38 capacitance pins over, antenna check 5
   worst slack max 0.10
   worst slack min 0.10
   [INFO FLW-0795] round 2: 225 new, resized or moved instances, 459 nets to route again

.. list-table:: Extracted after the first round (flow SDC, slow and fast corners)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Slew and capacitance pins over
     - Antenna nets
     - Open nets
   * - 19, the route stage's database
     - -1.822 ns
     - -0.037 ns
     - 66 and 53
     - 295
     - not checked
   * - 21, every signal net routed again
     - -1.645 ns
     - -0.037 ns
     - 47 and 38
     - 54
     - 7 (clock)
   * - 22, changed nets and 9,937 around them
     - -1.410 ns
     - -0.063 ns
     - 48 and 35
     - 61
     - not checked
   * - 23, changed nets alone
     - -2.217 ns
     - -0.086 ns
     - 63 and 47
     - 6
     - 1 (clock)
   * - 24, changed nets alone, no buffer removal
     - -0.287 ns
     - -0.067 ns
     - 36 and 38
     - 5
     - 3 (clock)

Each detailed route of run 24 took 5 to 8 minutes at 13 threads, the
session's first one 4 minutes 27 seconds, and none stopped on DRT-1231. Every
detailed route broke two or three clock nets on the trunk or behind a gate
(``clknet_3_4_0_solver_clk_trunk_regs`` and
``clknet_8_134__leaf_solver_clk_trunk_regs`` after the first,
``clknet_8_128__leaf_solver_clk_trunk_regs``, ``clknet_1_1_0_banks_clk_trunk``
and a gate output of ``u_solver.u_output`` after the round), which the next
round routes again from scratch without the trunk rule.

Round 2 repaired on the estimates to setup +0.10 ns and hold +0.10 ns, with
12 slew and 24 capacitance pins still over there, and routed 459 nets; its
detailed route left 18 antenna nets, and its antenna round put 38 diodes on
them. Run 24 was stopped in that antenna round's detailed route, to land within
the session, so the stage's last extraction, its fill cells, the final stage,
the hand-off views and a sign-off run were not made on it, and its clock skew
was not measured.

What is left
------------

* Setup and hold after run 24's first round (-0.287 and -0.067 ns) and round
  2's effect on them are not known from an extraction. repair_design leaves
  pins whose extracted load is over the limit while its own estimate of the net
  is under it (13 slew and 66 capacitance pins within its margins in round 1,
  none changed).
* Every detailed route with the trunk rule off broke two or three clock nets
  whose wires it was to keep. The stage routes them again from scratch, but the
  last such route after the final round is not checked again inside the stage;
  the open-net check after the stage (Makefile) would fail on what it breaks.
* repair_antennas on detailed wires ignored the ratio margin.
* flow/extract.tcl, which the rounds read, scales the resistance with the
  corner as well as the capacitance; sign-off scales the capacitance alone
  (runs/sdc_standalone.rst).
