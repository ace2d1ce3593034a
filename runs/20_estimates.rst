Run 20: the repair stage's detailed route, and estimates against extraction
===========================================================================

Two questions left open by run 19 (runs/19_route_stage.rst) were worked on from
run 19's own databases: why the repair stage's detailed route stopped on
DRT-1231, and why setup read 1.1 ns worse on the extracted wires than on the
global route's estimates. The probes named here are scripts outside the
repository, run in a scratch folder on copies of run 19's databases; the flow
changes they led to are in commits 7555d7f and e9caf85.

DRT-1231 in the repair stage
----------------------------

Run 19's repair round had changed 849 cells (82 and 89 new buffers, 595 diodes,
resized and moved cells; its database before the detailed route was saved as
5_3_repair_1_placed.odb).

* Runs of abutting cells. The detailed router picks the pin accesses of a row's
  run of abutting cells as one pattern, so a change anywhere in such a run could
  move the access point of an untouched cell in it. A probe removed the wires of
  every net on every run, in the placement before the round and after it, that
  held a changed cell: 836 runs, 2,118 cells, 1,706 more nets (3,973 nets in all
  without wires). Its detailed route at 13 threads (pin access 4 minutes 51 s)
  passed the point where the round's first try had stopped, finished the first
  and second passes, and stopped in the third pass at 50% with DRT-1231 on
  ``_215334_/X``. That xor2_1 is unchanged, its three nets kept their wires, and
  the nearest changed cell in its row is 85 um away.
* Pin access. ``pin_access`` in a fresh session wrote back, on run 19's routed
  database as the route stage left it, the same preferred access point as the
  route stage for every one of 392,610 signal pins. On the round's placed
  database, 1,109 pins differed, all of them on 841 new or changed cells; none on
  ``_215334_``. Both sessions' pin access reported no standard-cell pin without
  an access point (``#stdCellPinNoAp = 0``).
* ``detailed_route -no_pin_access``, which takes the access points that the
  database keeps, stopped on an abort in the guide processing
  (``GuideProcessor::coverPins``): the new cells have none stored.

So the error does not come from changed access points, and clearing nets around
the changes does not prevent it; which pins meet it could not be foreseen. The
repair stage (flow/route_repair.tcl, e9caf85) now removes every signal and clock
wire before the first detailed route of its session, which then routes the
whole design again on the global routes that the database keeps (as the route
stage did, about 1 hour 50 minutes at 13 threads). Later detailed routes in
the same session route only the changed nets, as the stock flow's antenna
rounds do after its own detailed route.

Estimates against extraction
----------------------------

The worst path of run 19's first extraction (setup -1.822 ns, slow corner, flow
SDC), from ``u_det.left_q[11]`` to ``u_det.partial_low[0][17]``, runs through
five long nets on small drivers. Their wire capacitance, extracted and on the
flow's two estimates with the platform's RC figures (probes fit.tcl, with
placement estimates on run 19's routed database, and fit_grt.tcl, with
global-route estimates on its global-route database; both read the extracted
figures from the repair stage's first slow-corner SPEF):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Half-perimeter (um)
     - Extracted, slow (pF)
     - Placement estimate (pF)
     - Global-route estimate (pF)
   * - net59692 (buf_2)
     - 837
     - 0.199
     - 0.145
     - 0.138
   * - net59691 (buf_2)
     - 994
     - 0.292
     - 0.183
     - 0.202
   * - _090567_ (nand2_1)
     - 471
     - 0.129
     - 0.082
     - 0.086
   * - _090581_ (xnor2_1)
     - 480
     - 0.174
     - 0.083
     - 0.111
   * - net52958 (buf_1)
     - 569
     - 0.122
     - 0.099
     - 0.099

Over every signal net with two pins or more (128,861), extracted wire
capacitance at the slow corner against the estimates, by half-perimeter:

.. list-table::
   :header-rows: 1

   * - Half-perimeter (um)
     - Nets
     - Extracted mean (fF)
     - Extracted over placement estimate
     - Extracted over global-route estimate
   * - under 10
     - 59,735
     - 1.02
     - 1.13
     - 0.43
   * - 10 to 30
     - 34,576
     - 3.63
     - 1.16
     - 0.73
   * - 30 to 100
     - 22,496
     - 12.15
     - 1.19
     - 0.92
   * - 100 to 300
     - 7,514
     - 37.58
     - 1.20
     - 1.06
   * - 300 to 1,000
     - 3,965
     - 133.23
     - 1.37
     - 1.26
   * - 1,000 and more
     - 575
     - 283.08
     - 1.25
     - 1.34
   * - all
     - 128,861
     -
     - 1.25
     - 1.01

The extraction's slow corner is 1.12 times the nominal rules, so the placement
estimates are about 12% low at nominal and 25% low at the slow corner; the
global-route estimates are right in sum but put short nets at more than twice
their wire and long nets at three quarters of it. The flow estimated every
corner with the platform's nominal figures, so each repair before the
detailed route judged the slow corner's long nets at 70 to 80% of their
capacitance.

flow/set_rc.tcl (7555d7f) now sets the estimate RC for each corner: the slow
corner's resistance at 1.12 times the platform's figures and its wire
capacitance at 1.25 times (``FRF_RC_SLOW_CAP`` in flow/back_end.mk), the fast
corner's resistance at 0.88 times and its capacitance unchanged (1.25 x 0.88 /
1.12 = 0.98). The clock tree stage's repairs, the global route's and the
repair stage read it.

In the repair stage, the nets that a repair changes have no parasitics until
they are routed (EST-0027: run 19's round judged them at no wire). Placement
estimates set under the extracted parasitics left the worst slack read from the
extraction unchanged (-1.82 ns in a probe), but in the stage itself
``repair_timing`` then stopped with GRT-0703 (no routing segment at a pin
position) inside the incremental global route, so that was taken out again.

Run 20: clock tree and global route with the estimates per corner
-----------------------------------------------------------------

Branch run20 (9e1d280: 7555d7f's estimate RC on the flow of 930651d) ran the
clock tree and global route stages from run 19's placed database in a worktree
(``make grt NUM_CORES=14``; synthesis, floorplan and placement were up to date
by their keys). Figures are the slow corner on the stages' own estimates.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 19 (platform RC)
     - Run 20 (slow corner x1.12 R, x1.25 C)
   * - clock tree stage, repair_timing start
     - -1.679 ns, TNS -87.6 ns, 383 endpoints
     - -3.682 ns, TNS -975.1 ns, 2,404 endpoints
   * - clock tree stage, repair_timing end
     - +0.002 ns
     - -0.476 ns, TNS -81.8 ns, 615 endpoints (bank 7 ``address_q[0]``)
   * - global route stage, repair_timing start
     - -1.988 ns, TNS -937.9 ns, 1,548 endpoints
     - -2.238 ns, TNS -1,840.2 ns, 2,279 endpoints
   * - global route stage, repair_timing end
     - -0.491 ns, TNS -6.9 ns
     - -1.160 ns, TNS -215.3 ns, 1,094 endpoints; 2,040 cells upsized
   * - global route overflow
     - 0
     - 0, after 15 extra iterations
   * - stage times (14 threads)
     - clock tree 9 minutes, global route 24 minutes
     - clock tree 33 minutes, global route 50 minutes (repair_timing 28
       minutes on one thread)

A timing probe on run 20's global-route database (grt20.tcl: func SDC, global
route estimates with flow/set_rc.tcl) read setup -1.20 ns, TNS -213.9 ns and hold
+0.13 ns. The path that missed by 1.82 ns after run 19's detailed route, to
``u_det.partial_low[0][17]``, now meets with +0.195 ns: its long nets got larger
drivers (``place59649`` is a buf_8 on 0.308 pF). The worst endpoints are now the
multipliers (``u_response.g_multiply[2].u_multiply.low[33]`` at -1.20 ns, the
lanes' ``prod_rr`` at -1.07 ns, ``u_output.m_low`` at -1.08 ns) and the intake's
``upper[14]`` at -0.65 ns, paths of many short nets. On run 19's extraction the
same intake endpoint met with +0.24 ns, and no multiplier endpoint was among
the 20 worst. Short nets are where the global route's estimate already reads
more than twice the extracted capacitance, so the uniform factor makes those
paths look worse than they will route. The probe also read 23 pins over the slew
limit, most of them diodes on two nets that the antenna repair gave eight and
nine diodes (ANTENNA_592 to 599, 1015 to 1023; 3.37 ns against 2.51 ns).

Run 20 was not routed in this session: the cores were given to the repair stage
on run 19's database below. Whether the global route's estimates should keep
the factor, or the global route stage should judge on the scaled placement
estimates, is to be settled by routing run 20 and reading its extraction.

Repair stage on run 19's routed database
----------------------------------------

Branch run19 (8edc186 and ea98186: the repair stage of e9caf85 and 14a1c47,
with flow/set_rc.tcl, on the flow of run 19, so that the stage keys up to the
route stage stay those of run 19's database) ran ``make handoff NUM_CORES=13
FRF_ROUTE_REPAIR_ROUNDS=1`` in run 19's worktree from 11:11. One round was
asked for, so that the stage would end inside the session.

* First extraction (as in run 19): setup -1.822 ns, hold -0.037 ns, 66 slew and
  53 capacitance pins over, 295 antenna nets.
* Repair on the extracted parasitics, new nets at no wire (EST-0027):
  repair_design inserted 119 buffers and resized 16 cells, repair_timing
  resized 72 cells and swapped pins on 33 (+0.051 ns on its figures), 89 hold
  buffers (+0.102 ns); 291 instances new, resized or moved, 646 nets routed
  again globally, 595 diodes on 302 antenna nets.
* Detailed route of the whole design (wires of all 132,338 routed nets removed,
  guides kept), 13 threads, 11:28 to 12:48: 53,587 violations after the first
  pass, then 22,138, 20,399, 567, 22, 7, 6, 6 and 0. It took 1 hour 15 minutes
  of routing after pin access, against the route stage's 1 hour 50 minutes, and
  met no DRT-1231. The database was saved as 5_3_repair_1_routed.odb.
* ``check_antennas`` on the new wires found 165 nets (180 pins) over the rule.
  Only 6 of them carry one of the round's diodes; all 165 have a
  half-perimeter of 195 um or more, and the worst, net64662, reads 620 against
  200 on Metal3 after a Metal3 partial ratio of 605. The antenna round in the
  same session inserted 273 diodes, and its detailed route (pin access run
  again in full) stopped with DRT-1231 on 32 pins, all of them the new diodes'
  own (ANTENNA_603/A and others). The stage was stopped at 12:58 during the
  second try.

The stage's end was then made by hand from the saved routed database (script
finish_repair.tcl in the worktree, the same steps as the stage's end): fill cells
(363,968), ``global_connect``, ``check_placement`` clean, 165 antenna nets,
5_route.odb and 5_route.sdc. The stage's open-net check (extraction at the slow
corner, flow/open_nets.py) found no open net. The final stage (``do-finish
do-gds`` of the flow, 12 threads) ran from 12:59 to 13:12; its IR-drop report
read 2.73% worst. The hand-off views were written with flow/handoff.tcl, one
session for each corner side by side, and flow/abstract.tcl (5 minutes). The
stage keys of the repair and final stages were not written by these steps, so
``make`` would run them again.

.. image:: images/final_19.png
   :width: 480

Run 19's final database after the repair stage (6_final.odb): the solver's
cells in the north half, dense Metal3 in the channel above the top row of macros
and between the rows, the west column and the north-east corner mostly empty.

Sign-off run and scripts
------------------------

``signoff run signoff/frf.toml --record -j 8`` on that final database (the
branch's pending rows, written for run 14, gave the open items their reasons),
13:13 to 14:17, beside the hand-off views and then the project's scripts::

    SIGNOFF FAIL frf (not signed off): 26 passed; failed: antenna; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, slow
     - -0.919 ns, 48 of 28,186 endpoints, -10.56 ns in all; worst
       ``u_det.left_q[9]`` to ``u_det.partial_low[0][97]`` through
       ``place59629`` (buf_2, 264 fF) and ``fanout69199`` (buf_1 that the
       round inserted, 244 fF, 1.54 ns slew)
   * - hold
     - -0.019 ns at the fast corner in every mode, 2 endpoints
       (``u_lanes.g_lane[0].u_lane.prod[22]`` to bank 0's ``transport[5]``
       scan input); met at the slow and typical corners
   * - slew, capacitance
     - slow 86 and 58 pins over (worst ``_345774_/A`` 5.48 ns,
       ``wire69173/X`` 852 fF), typical 8 and 28, fast 0 and 15
   * - antenna
     - 165 nets (worst net64662, 620 against 200 on Metal3)
   * - DRC, LVS, IR drop, routing, equivalence, clocks, sdc, gatesim, mutants
     - pass (DRC took 3,845 s of the run)
   * - recorded figures (runs/signoff.csv of the branch)
     - setup -0.918719 ns, hold -0.018764 ns, power 99.55 mW, wire 7.78 m,
       cell area 2.088 mm2

.. list-table:: Project scripts
   :header-rows: 1

   * - Script
     - Result
   * - scripts/scan_shift.sh
     - pass, chains 0 to 5 with 1,942 flops, chain 6 with 1,941, chain 7 with 96
       (314 s)
   * - scripts/idle_power.sh (typical, hand-off SPEF)
     - pass, idle 5.793 mW against replay 91.922 mW, 6.3% (2,271 s)
   * - scripts/clock_tree.tcl, CTS database
     - pass, clk 2.376 ns and skew 0.431 ns, hclk 0.606 ns and 0.018 ns
   * - scripts/clock_tree.tcl, final database, slow SPEF
     - fail, clk 1.980 to 2.661 ns, skew 0.681 ns against 0.6 ns (latest in
       banks 1 and 2, bank slices spread 0.225 to 0.436 ns); hclk 0.592 ns and
       0.026 ns
   * - scripts/utilization.tcl
     - pass, 46.83% at the floorplan, +4.02 points routed, cell area +20.3%
   * - tests/latency/run.sh
     - pass, 15 cycles against 17
   * - scripts/four_state.sh
     - pass, 12,993 checks

The skew was met on the CTS database and in run 14's extraction (0.500 ns).
Here the repair stage routed every clock net again, with the trunk's
double-width rule off as in every detailed route of that stage; the clock nets'
wires were not compared with the route stage's, so the cause is not settled.

What the run leaves for the next one
------------------------------------

* The repair stage's repairs judge the nets they change at no wire. A probe on
  run 19's database (rr_est.tcl: a full global route first, placement
  estimates under the extracted parasitics, the same repairs, legalization and
  a full global route again) ran without GRT-0703 or a crash and ended at setup
  -0.14 ns and hold +0.10 ns on its figures, with 12 slew and 31 capacitance pins
  still over on the estimates, where the stage's round claimed +0.051 ns.
* Antennas after a detailed route: the round's diodes protected the nets that
  were over the rule before, and the reroute put 159 others over it. Long nets
  run on Metal3 while Metal4 and Metal5 are nearly empty.
* Antenna round with the wires around the new diodes removed: a probe on the
  round's routed database (ant_round.tcl, a session of its own, 5 threads)
  inserted the same 273 diodes, then removed the wires of the diodes' nets, of
  the nets on every cell within 1 um of a diode (1,932) and of every net whose
  pins span a diode (4,213), 6,145 in all. Its detailed route passed the first
  pass with 33,229 violations, the second with 4,979 and the third with 3,717,
  with no DRT-1231, where the stage's own antenna round had stopped on 32 of the
  diodes' pins in its first pass. The probe was stopped at 15:04 in its fourth
  pass, so whether it ends clean and how many antenna nets it leaves are not
  known.
* Run 20's database is ready for its detailed route.
