Runs 25 and 26: the repair stage with driver sizing on the extraction
=====================================================================

Run 25 is the repair stage (flow/route_repair.tcl) run again on run 19's routed
database (5_2_route.odb of branch run19), with three rounds, followed by the
final stage, the hand-off views, a whole sign-off run and the project's
scripts. It was made in the run19 worktree with
``make handoff NUM_CORES=13 FRF_ROUTE_REPAIR_ROUNDS=3``; the stages before the
repair were not rebuilt, since their inputs had not changed. The repair
stage's scripts (flow/route_repair.tcl, flow/route_procs.tcl,
flow/extract.tcl, flow/set_rc.tcl) are main's of this commit's parent series.

What run 24 left, and the changes
---------------------------------

.. list-table::
   :header-rows: 1

   * - Miss on run 24's round-2 extraction
     - Cause read from the run
     - Change in this run
   * - 36 slew and 38 capacitance pins over at the slow corner (worst
       fanout69132/A at 3.63 ns against 2.51 ns; place60451/X at 0.463 pF
       against 0.300 pF)
     - repair_design judges each net on its own estimate of the wire: after
       it, 12 slew and 25 capacitance pins were still over on the extracted
       wires of nets that it had left alone (probe below)
     - each driver of a net still over its limit on the extraction takes the
       next drive strength of its cell, up to four steps, judged again on the
       same extracted wire each time; a driver without a larger size gets a
       buf_4 after it (frf_size_drivers)
   * - resistance of the repair rounds' extraction and estimates
     - flow/extract.tcl scaled resistance by 1.12 at the slow corner and 0.88
       at the fast, and so did flow/set_rc.tcl; sign-off scales the
       capacitance alone (runs/sdc_standalone.rst)
     - both leave the resistance nominal at every corner
   * - three clock nets open after round 2's detailed route
     - every detailed route of runs 21 to 24 broke two or three clock nets
       that it was not asked to route; the stage routed the open nets once
       more after the last round, and that route could break others
     - after the last round the open nets are routed again until the
       extraction at the slow corner finds none, three times at most

Probe: driver sizing on run 24's round-2 extraction
---------------------------------------------------

A probe session read run 24's database after round 1's antenna round
(5_3_repair_1b_routed.odb), placement estimates with this commit's
flow/set_rc.tcl, and run 24's round-2 extraction at both corners, then ran the
stage's ``repair_design -slew_margin 10 -cap_margin 10`` and
frf_size_drivers. Its lines::

   probe: before 36 38
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0036] Found 77 capacitance violations.
   [INFO RSZ-0039] Resized 11 instances.
   [INFO RSZ-0038] Inserted 23 buffers in 100 nets.
   probe: after repair_design 12 25
   [INFO FLW-0815] driver sizing pass 1: 37 violations, 30 drivers, 25 resized
   [INFO FLW-0815] driver sizing pass 2: 12 violations, 5 drivers, 0 resized
   [INFO FLW-0816] after driver sizing: 5 buffers after drivers without a larger size; 0 slew and 0 capacitance pins over, 0 pins or cells left:

The five drivers without a larger size were o21ai_1 cells (_262592_,
_262486_, _262700_, _262321_, _262437_) at 2.8 to 3.3 ns on the C1 pins that
they drive. The figures count new nets on their estimates and the
other nets on run 24's extraction; the probe legalized nothing and routed
nothing.

Two earlier tries of the probe failed and were mended:

* the check report prints register names without the database's escapes
  (``rdata[26]$_DFF_P_/Q`` for ``rdata\[26\]$_DFF_P_/Q``), so six register
  outputs were not found; the lookup now escapes the brackets;
* ``insert_buffer -net`` without a buffer and net name stopped openroad with
  signal 11 in dbBlock::makeNewInstName; it is given both names now
  (drive_buf, drive_net).

The stage's own CTS and global-route stages are those that built run 19's
routed database: the per-corner estimates of flow/set_rc.tcl, which run 20
took into the tree and global-route stages, are used in the repair stage and
the ECO revisions alone (flow/cts.tcl). The committed stages up to the route
are then those that built run 19's routed database; no clean build has been
run since to show that it makes the same database.

Run 25 (e95fe49's stage, stopped in round 2)
--------------------------------------------

Started at 21:47 with the stage of e95fe49 (repair_design, then the driver
sizing). Figures from the stage's log (5_3_repair.log) and a probe of round 2's
extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - round 1, extraction of the route stage's database
     - setup -1.8035 ns, hold -0.0131 ns, 66 slew and 53 capacitance pins
       over, 295 antenna nets, 2 open nets (flow SDC, slow and fast)
   * - round 1, repair
     - 584 diodes; repair_design found 34 slew, 83 fanout and 115
       capacitance violations with its margins, resized 17 cells and inserted
       182 buffers in 218 nets; driver sizing: 43 violations, 36 drivers, 31
       sized up, 5 buffers after o21ai_1 drivers, then 0 pins over; the setup
       repair started at -2.774 ns on the estimates and ended at +0.057 ns (40
       cells sized, 21 buffers, 16 pin swaps); 96 hold buffers (hold +0.100 ns
       on the estimates); legalization moved 965 cells, at most 187 um
   * - round 1, route
     - 965 new, resized or moved instances, 1,035 nets routed again; the
       antenna round after it put 101 diodes
   * - round 2, extraction
     - setup -0.4623 ns, hold -0.0928 ns, 32 slew and 15 capacitance pins
       over, 7 antenna nets, 2 open nets
   * - round 2, repair
     - repair_design found 13 slew, 7 fanout and 50 capacitance violations,
       resized 9 cells and inserted 18 buffers in 69 nets; the driver sizing
       then found 7 violations (7 drivers sized up)

The worst path of round 2's extraction (probe with the flow SDC, slow corner)
runs from u_det's partial[5][1] to pair_low[18]: place53153, a buf_1 on
0.236 pF (1.130 ns), then _177908_, a nand2_2 on 0.344 pF (1.182 ns), and an
xnor2_1 at 1.546 ns with a 0.985 ns input slew. Round 1's setup repair had met
setup on the estimates (+0.057 ns), so the loss came with nets that the round
changed and judged on placement estimates.

The electrical pins over after round 2's extraction include the same buffers
as run 24's (place60449, place60451, place60453 and place60455, all buf_1, at
0.457 to 0.502 pF against 0.300 pF) and _265506_ (nand2_1, 3.19 ns). A probe
of both runs' databases after round 1 read them as buf_1 and nand2_1 still:
the driver sizing had not taken them. In round 2 the sizing found 7 pins over
where the extraction had 47, right after repair_design had repaired 69 nets.
That points to repair_design leaving every net that it examined on its
placement estimate, where the pins were under their limits; it was not traced
in the tool. Run 25 was stopped at 22:39 in round 2's detailed route.

Run 26: driver sizing first
---------------------------

Run 26 sizes the drivers first, on the extraction, and calls repair_design
only while pins are still over their limits (flow/route_repair.tcl,
frf_repair). Same command and worktree as run 25.

Its first start (22:40, b6991bf) stopped in round 1. The sizing read 120
violations and sized up 56 of 63 drivers; 21 slew pins were left on the nets
of seven drivers without a larger size (o21ai_1 cells such as _262592_, and
_175313_, _201770_). ``insert_buffer`` after them stopped with ``[ERROR
EST-0104] inconsistent parasitics state`` each time, where in run 25, after
repair_design, it had inserted five buffers. Then ``sta::max_fanout_violation_count``
stopped openroad with signal 11 (in sta::CheckFanouts::check). The stage now
buffers those drivers after repair_design, and only if repair_design left
their nets' loads as they were, and asks the slew and capacitance counts
alone before repair_design (sign-off has found no fanout pin over its limit).

A probe of the changed procedures on run 25's database after round 1, with
its round-2 extraction and the same diode step, read 32 slew and 15
capacitance pins before and sized up 15 drivers in one pass, after which none
was over, so repair_design did not run; a second call found nothing to do.

The second start (23:05, 0da0ba3) stopped in round 1 as well: after the
sizing (the same 120 violations, 56 drivers sized up, 21 slew pins on seven
drivers without a larger size), repair_design stopped with ``[ERROR EST-0104]
inconsistent parasitics state``. The probe above had not reached
repair_design, since its sizing left no pin over. After a resize the stage now
reads the placement estimates and the round's extraction again, as at the
round's start, before repair_design; the resized drivers' nets keep their
extracted wires that way.

The third start began at 23:27 (stage of af649ef) with two rounds (the
flow's FRF_ROUTE_REPAIR_ROUNDS), to land within the session.

Two probes beside the third start, both on the route stage's database
(5_2_route.odb):

* The changed procedures on round 1's state (the same 584 diodes, round 1's
  extraction): the sizing read 120 violations and sized up 56 drivers;
  repair_design then ran without EST-0104 (18 slew, 83 fanout and 74
  capacitance violations found, 7 cells resized, 171 buffers in 170 nets);
  5 buffers went after drivers without a larger size and 2 nets that
  repair_design had changed were left alone; 0 slew and 0 capacitance pins
  were over after it, and the setup repair that followed reached +0.06 ns on
  the estimates.
* Fanout: 47 nets have more than 8 loads, and none has more than 8 once its
  antenna diodes are set aside, as sign-off sets them aside.
  ``sta::max_fanout_violation_count`` stopped openroad with signal 11 on that
  database too. The repair stage no longer sets a fanout limit (after af649ef;
  the third start of run 26 still has it).

Run 26, third start: round 1
----------------------------

From the stage's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - extraction of the route stage's database
     - setup -1.8035 ns, hold -0.0131 ns, 66 slew and 53 capacitance pins,
       295 antenna nets, 2 open nets
   * - diodes
     - 584
   * - driver sizing
     - 120 violations (pins at both corners), 63 drivers, 56 sized up; 21
       slew pins left on seven drivers without a larger size
   * - repair_design
     - 18 slew, 83 fanout and 74 capacitance violations found, 7 cells
       resized, 171 buffers in 170 nets; then 5 buffers after the drivers
       without a larger size; 0 pins over on the estimates
   * - setup repair
     - from -2.774 ns (after repair_design's buffers, on their estimates) to
       +0.057 ns: 40 cells sized up, 21 buffers, 16 pin swaps
   * - hold repair
     - 96 delay buffers, +0.100 ns on the estimates
   * - legalization, second pass
     - 969 cells moved, at most 151 um; the second pass found nothing more
   * - detailed route
     - 1,052 nets routed again, clean after five iterations (17,184, 1,071,
       832, 6, 0 violations)

A slow and fast extraction of the round's routed database
(5_3_repair_1_routed.odb, before the antenna round; flow/extract.tcl of this
commit) and a timing probe with the flow SDC read:

* setup -0.605 ns (TNS -2.48 ns), u_det's partial_low[0][17], then
  join_carry[0], partial_low[0][37], u_intake's held_data[122] and
  u_banks.return_last[0] (-0.24 to -0.27 ns);
* hold -0.052 ns;
* 21 slew and 15 capacitance pins over at the slow corner. The worst are
  place60453, place60455 and place60449, buf_1 cells on 0.454 to 0.508 pF,
  still buf_1: the nets carry diodes of the round (ANTENNA_291,
  held_ANTENNA_609), so a diode put on them in the round routed them again
  from scratch, and the sizing, judged on the extraction from before that
  route, had no reason to size them;
* 52 antenna nets (check_antennas), and 2 clock nets open
  (clknet_1_1_0_banks_clk_trunk and a gated net of u_output's store).

The setup repair started 0.97 ns below the extraction's figure, after
repair_design's 171 buffers on nets judged at their estimates, 83 of which
were counted as fanout violations that exist only with the diodes (above);
the repair stage has no fanout limit since 0d4346f.

The antenna round's detailed route (116 diodes) then reached 91 violations
after three iterations, and its fourth, a "guides tiles" iteration, stopped
progressing at 80% with 33 violations: one thread busy, 18.4 GB, from about
00:22 on. Run 26 gives no round 2 within the session.

Run 26's end, by hand
---------------------

Run 26 was stopped at 00:46. Its final database was made by hand from round
1's routed database (5_3_repair_1_routed.odb), without the antenna round and
without round 2, so that a whole sign-off run could follow within the
session. A script outside the repository (the repair stage's procedures of
this commit, 13 threads):

* settled the diode names (1,070 earlier diodes back to their names, the
  round's 584 named repair_ANTENNA_*);
* removed the wires of the two nets that round 1's extraction found open
  (clknet_1_1_0_banks_clk_trunk and u_output's gated store clock
  clknet_0_..._u_x2_upper_gate.gated), globally routed them and ran one
  detailed route (42 violations after the first iteration, 0 after the
  second). Its first try began with a detailed route of the database as it
  was, as the repair stage does; that route stopped in its post-processing
  with ``[ERROR DRT-0206] checkConnectivity error`` on the open trunk net;
* placed the fill cells and wrote 5_route.odb (10 minutes in all).

The slow extraction of the result (flow/extract.tcl) and flow/open_nets.py
then found no open net. The final stage (``do-finish do-gds``), the hand-off
views, the sign-off run and the project's scripts followed.

The first detailed route of the repair stage's session on the route stage's
database also reads two violations and ends clean in every run from 24 on,
and the first extraction then finds two clock nets open. That route is the
likely place where the clock nets break: it repairs the two violations with
the trunk rule off and leaves the nets it touched open. It was not traced
further.

Clock tree of run 26's final database
-------------------------------------

scripts/clock_tree.tcl on the final database with the hand-off slow SPEF
(steps log of run 26's end):

* clk: 13,605 sinks, insertion delay 1.898 to 2.753 ns, skew 0.855 ns: FAIL
  on both (limits 2.7 ns and 0.6 ns). The latest sinks are banks 1 and 2
  (2.753 ns, address_q and rdata registers); bank slices spread 0.267 to
  0.505 ns, banks 1 and 7 the widest.
* hclk: 0.559 to 0.585 ns, skew 0.025 ns: PASS.

Run 19's database after its repair stage read 1.980 to 2.661 ns (skew
0.681 ns), and the route stage's database 0.535 ns. Banks 1 and 2 hang off
clknet_1_1_0_banks_clk_trunk, one of the two nets that the end of run 26
routed again without the trunk's double-width rule, after the repair stage's
first detailed route had left it open. The late banks therefore point to that
net's new wire; its route was not read.

A probe routed the same two open nets of round 1's database again with the
trunk net's double-width rule kept on it (flow/route_procs.tcl as changed in
this commit: the rule is taken off only nets that keep their wires), 4
threads: the detailed route was clean after four iterations (94, 4, 3, 0),
the slow extraction found no open net, and scripts/clock_tree.tcl read 1.898
to 2.737 ns, skew 0.839 ns, against 2.753 ns and 0.855 ns with the net routed
without its rule. The trunk net's rule is therefore worth 16 ps here, and most
of the growth from the route stage's 0.535 ns lies elsewhere: the bank slices
spread 0.267 to 0.489 ns, the same as on the final database. Which of the
round's changes moved those arrivals (moved or resized flops whose leaf nets
were routed again, diodes on clock nets) was not read.

For comparison, scripts/clock_tree.tcl on the route stage's database
(5_2_route.odb) with run 26's first slow extraction, which is of that database
after the session's first detailed route and has clknet_1_1_0_banks_clk_trunk
open, read 1.870 to 2.372 ns, skew 0.502 ns, the bank slices from 1.939 to
2.372 ns (SRAM A_CLK 2.000 to 2.187 ns). On the final database every bank
slice comes 0.25 to 0.38 ns later (1.898 to 2.753 ns, A_CLK 2.324 to
2.581 ns) while the earliest sinks of the design moved by 28 ps. The common
part of the banks' clock therefore slowed down in the round; which cell or
wire did was not read.

Sign-off run and the project's scripts on run 26's final database
-----------------------------------------------------------------

``signoff run signoff/frf.toml --record -j 8`` in the run19 worktree, from
01:16 to 02:00 (2,642 s), beside the hand-off views and the project's scripts
(13 threads in all). Its last line::

    SIGNOFF OPEN frf (not signed off): 26 passed; open: antenna, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 26's final database
     - Run 19 after its repair round (runs/20_estimates.rst)
   * - setup, func, slow
     - -0.605 ns, 10 endpoints, -2.42 ns in all (u_det's left_q[11] to
       partial_low[0][17])
     - -0.919 ns, 48 endpoints, -10.56 ns
   * - hold
     - -0.101 ns at fast (45 endpoints, -1.47 ns in all), -0.052 ns at
       typical (2 endpoints), met at slow; worst u_input.cur_avg[7] to bank
       8's SRAM A_DIN[7]
     - -0.019 ns at fast (2 endpoints)
   * - slew and capacitance pins over (slow / typical / fast)
     - 21 and 15 / 0 and 7 / 0 and 6 (worst _349203_/B 3.248 ns;
       place60453/X 508 fF against 300 fF)
     - 86 and 58 / 8 and 28 / 0 and 15
   * - antenna nets
     - 52 (worst net55441, 396.75 against 200 on Metal3)
     - 165
   * - every other check
     - pass (lock, design, bench, size, structure, placement, crossings,
       equiv, coverage, parasitics, grid, corners, power, exceptions,
       constrained, clocks, sdc, macros, LVS, gatesim, DRC, mutants, routing,
       IR, rtl, goals)
     - the same

The worst setup path runs through nets of 135 to 287 fF behind buf_1 and
buf_2 drivers (place59693, place59692, fanout69206, place52959) and a
nand2_2 on 182 fF (1.15 ns): nets the round left or made, judged before
routing on estimates. The worst hold path at the fast corner ends at bank 8's
A_DIN[7], whose A_CLK arrives at 1.256 ns through banks_clk_root, a buf_16
named wire64679 on 245 fF, and clkbuf_0_banks_clk_trunk, whose delay with the
wire before it is 0.269 ns. The hold misses sit where the bank clock came later
(section above).

The project's scripts (steps log of run 26's end):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/handoff_sdc.sh, every mode at slow and fast
     - PASS: 896 to 1,502 port endpoints within 1 ps of sign-off in each pair;
       the first check of views that the flow itself built
       (runs/sdc_standalone.rst)
   * - scripts/clock_tree.tcl, final database, hand-off slow SPEF
     - FAIL: clk 1.898 to 2.753 ns, skew 0.855 ns; hclk pass
   * - scripts/clock_tree.tcl, CTS database
     - PASS
   * - scripts/scan_shift.sh
     - PASS, all eight chains (6 x 1,942, 1,941 and 96 flops)
   * - scripts/idle_power.sh
     - PASS: idle 5.776 mW, 6.3% of the replay's 91.778 mW (typical,
       extracted)
   * - scripts/utilization.tcl
     - PASS: 50.87% (46.83% at the floorplan)
   * - tests/latency/run.sh, scripts/four_state.sh
     - PASS (15 cycles; 12,993 checks)
