ECO trial on run 14's database
==============================

The ECO flow (ECO revisions: build and checks) was first run on run 14's final
database, because no later base database had been routed then. The ECO patches
were applied to the RTL of commit 2738709, from which run 14 was built, and the ECO
netlists were synthesized with the flow's settings (4 minutes 30 seconds each).
Every run used 4 threads, with two such jobs on the machine at a time.

Reading the trunk back
----------------------

A detailed route of run 14's final database in a fresh session, with no change,
read back 482 violations and left 114 nets open, all on the clock trunk's
double-width rule, as run 12 had found. With the rule taken off those nets first,
it read back 3 Metal4 spacing violations and left 3 clock nets open::

    [INFO DRT-0199]   Number of violations = 482.    (rule on, 35 min)
    114 open nets in route_on.spef
    [INFO DRT-0199]   Number of violations = 3.      (rule off, 25 min)
    3 open nets in route_off.spef

flow/eco_revision.tcl therefore takes the rule off while it routes, and a second
round routes the nets that are still open.

First routed ECO 1
------------------

The first patch removed 1,141 cells, because its sweep also took the clock tree's
dummy loads, which nothing reads. With those kept, 169 cells were removed. The
routed result then failed two sign-off checks::

    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco1_202184, place53064)
    fail registers: 1 of 13089 registers' next states differ from the synthesised netlist: u_lanes.g_lane[1].u_lane.prod[23]

The patch had rewired the input of place53064, a buffer that fed prod[23]'s D
alone, and had let a new gate read place53064's output, which still carried the
old value's key. eco_patch.py now keeps such chain nets out of reuse and refuses a
patch that closes a loop. The patched and placed database then passed equiv,
structure and frozen, and ECO 2 on it passed equiv, structure, crossings, frozen
and the scan shift of all eight chains.

The route round
---------------

After the first detailed route (1,808 s, 2,487 violations after the first pass and
none at the end), one clock net was open and 12 nets broke the antenna rule.
repair_antennas then crashed in its own fresh session::

    [INFO GRT-0012] Found 12 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

It names its diodes ANTENNA_1 and up in each session, and the patch had removed two
of the base flow's 920 diodes, so the new name was taken. With the existing diodes
renamed while it ran, it inserted 23 diodes. The round closed the open net and
left one antenna net::

    fail nets: 1 nets break an antenna rule: prod[26] on Metal3 at place61715/A (ratio 206.69, at most 200.00)

so flow/eco_route_round.tcl now has up to three antenna rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed ECO 1
     - After the fixes
   * - Cells removed
     - 1,141, then 169
     - 154
   * - Combinational loops
     - 1
     - 0 (patch refused otherwise)
   * - equiv
     - 1 register differs
     - pass (placed database)
   * - Open nets after the route stage
     - 0
     - 0
   * - Antenna nets
     - 1
     - 0 (19 diodes in one round)

The patch after the fixes
-------------------------

.. list-table:: The patch on run 14's database
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO 1 on the base
     - ECO 2 on ECO 1
   * - Register and port inputs that differ in structure
     - 6,759
     - 6,927
   * - Of those, different in simulation
     - 47
     - 67
   * - Proved equal by ABC
     - 6,663
     - 6,750
   * - Not proved, patched
     - 49
     - 110
   * - Gates, flops added
     - 615, 0
     - 754, 26
   * - Cells removed
     - 154
     - 736
   * - Patch computed in
     - 50 s
     - 60 s
   * - scripts/moved_cells.tcl
     - 0.121%, pass (0.133% with the earlier patch that removed 169)
     - 0.578%, pass

The inputs that simulation did not tell apart but ABC could not prove equal are
real changes whose difference random patterns seldom reach: the upper bits of the
rounded products, and in ECO 2 the upper bits of the average counters, which a
rejected frame no longer advances. For ECO 2, 177 inputs changed in u_input and at
ahb_rdata, and 26 flops were added (u_input.cur_ovl, u_input.frame_rejected_q,
u_input.st_rejected[7:0], u_status_cdc.held_rejected[7:0] and
u_status_cdc.st_rejected[7:0], as synthesis names them). With the RTL of that time
against run 17's global-routed database, the ECO 1 patch changed 142 inputs: the 96
product bits, and 46 solver inputs that read u_input.pass_ready_line[9], which the
ECO netlist kept and the base's synthesis had removed as constant. It added 714
gates and that flop, and removed 244 cells.

``signoff run`` on the patched and placed databases (FRF_ECO_NO_ROUTE=1):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revision
     - Result
   * - ECO 1
     - equiv, structure and frozen pass
   * - ECO 2, on that ECO 1 database
     - equiv, structure, crossings and frozen pass (clock_tree with the 26 new
       sinks under except)

scripts/scan_shift.sh on the placed ECO 2 database passed on all eight chains: 5 x
1,855, 1,857, 1,871 and 104 flops, where run 14 has 7 x 1,855 and 96, so the 18 new
clk flops went into chains 5 and 6 and the 8 hclk flops into chain 7. A frozen
exception that matches no change fails sign-off (tried with u_input.pass_ready_line
on run 14's ECO 1, which keeps no such flop).

make eco1 on run 14's database
------------------------------

The first routed ECO 1, with the loop, took 1,971 s in flow/eco_revision.tcl, of
which 1,808 s in the detailed route, and its round closed one open clock net
(clknet_0_u_solver.u_intake.g_buffer[0].g_term[8].term_clk). The second was
``make eco2`` in a copy of the project whose base stages were given run 14's
results, with the loop fixed but before the setup repair:

.. list-table:: make eco1 on run 14's database, 4 threads, beside other jobs
   :header-rows: 1
   :widths: 44 18 38

   * - Step
     - Time
     - Result
   * - eco1-sources and eco1-synth
     - 5 min
     - 13 cases, netlist
   * - flow/eco_revision.tcl
     - 63 min
     - 615 gates added, 154 cells removed, 47 buffers, no hold cell, 1,141
       nets routed again; detailed route 43 min after 14 min of pin access
   * - extraction, open nets
     - 3 min
     - one open clock net, as before
   * - eco_route_round.tcl (since replaced by the repair stage)
     - 40 min
     - the net routed again, 19 diodes for 8 antenna nets, none left
   * - last extraction
     - 2 min
     - no open net
   * - eco1-final, eco1-handoff
     - 27 min
     - GDS and hand-off views

Sign-off on its 5_route.odb (every check but the function, size, decks, power and
project groups) passed structure, placement, antenna, equiv, crossings, frozen,
grid, macros, routing, parasitics, corners, clocks, sdc, constrained and
exceptions. It failed slack: setup -5.60 ns in mode func at the slow corner, on
the rounded products (u_lanes.g_lane[1].u_lane.prod_ri[0] to prod[23], through a
ripple of 30 new X1 gates on long wires), 134 endpoints, and the base's hold
misses (-0.21 ns at the slow corner, bank 3's read data to its own A_DIN[0]). It
failed electrical with 45 slew and 9 capacitance pins over at the slow corner (run
14's base: 81 and 17).

A setup repair of the new logic alone was added after this run. On placement
estimates (mode func, slow corner) it took the rounded products from -4.62 ns on
65 endpoints to -0.47 ns on 23, with 105 new cells sized up and 135 buffers.
Letting it size the database's gates that the new logic reads as well (620 cells)
gave -0.49 ns and moved 12 cells, so the rest was the depth of the new logic
itself: the ECO netlist rounded with a ripple of about 30 gates after the sums.
The repaired ECO 1 stayed equivalent on its placed database (equiv, structure and
frozen passed) and moved no old cell (0.121%). It was not routed.

The project's scripts on the routed revision's final database and RTL copy, as
``make signoff`` runs them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Script
     - Result
   * - scripts/clock_tree.tcl, hand-off slow SPEF
     - pass: clk 2.600 ns insertion, 0.494 ns skew; hclk 0.590 ns, 0.035 ns
   * - scripts/utilization.tcl
     - 49.47%, 3.38 points over run 14's floorplan
   * - scripts/moved_cells.tcl
     - 0.121%, pass
   * - tests/latency/run.sh of the copy
     - 15 cycles at every offset, bound 17
   * - scripts/four_state.sh on the copy's RTL
     - pass

``signoff run signoff/frf_eco1.toml`` and ``frf_eco2.toml`` with ``--only
lock,design,bench`` passed, with the twelve bench runs of each revision's cases.
The ECO 2 patch was placed and proved but not routed on this database: ``make
eco2`` was stopped at its route stage. ECO 1 took 2 hours 20 minutes from its
sources to its hand-off views at 4 threads beside other jobs, 1 hour 48 minutes of
it in the route stage. The first whole build and sign-off of both revisions on a
routed base of the present RTL is run 32 (runs/32_eco_rebuild.rst).

ECO 1 with the rounding in the sum adders, placed on run 19's repaired database
-------------------------------------------------------------------------------

The ECO 1 patch of da8cb24 adds the half inside each sum's adder and corrects bit 8 on
a tie (doc/eco1.rst). Its netlist (``make eco1-netlist`` at da8cb24) was
patched into the final database of run 19 after its repair stage
(runs/20_estimates.rst) by flow/eco_revision.tcl with FRF_ECO_NO_ROUTE=1, by
hand, at 2 threads:

.. code-block:: text

   database 134532 cells, ECO netlist 191805 cells
   956 gates, 0 flops and 0 tie cells added, 506 cells removed
   [INFO RSZ-0038] Inserted 115 buffers in 89 nets.
   worst slack max -0.80
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -0.73
   [INFO FLW-0860] 186 s: written without routing

The worst slack there is the base's own (the base's cells are held during the
ECO's setup repair). On the products alone (probe eco1_prod.tcl, placement
estimates, slow corner, flow SDC), the worst of the 352 ``prod`` inputs is
lane 0's ``prod[29]`` at -0.357 ns, against -0.47 ns for the incrementer form
on run 14's database. The path runs from ``prod_rr[2]`` through 43 new gates,
most of them an alternating nand2 and nand3 carry ripple, and its capture
clock arrives 0.26 ns before its launch clock (0.17 ns of which comes back as
reconvergence pessimism). The ECO was not routed on this database.
