ECO revisions: build and checks
===============================

Each ECO revision is made on the routed database of the revision before it: ECO 1
on the base revision's final database and ECO 2 on ECO 1's. The base revision's RTL,
constraints and flow stay as they are, so ``make`` still rebuilds the base database,
and each ECO's RTL and test changes live as patches in eco/eco1 and eco/eco2. What
each ECO changes is described in ECO 1: round-half-even products and ECO 2, rejected
frames. Macros, pins, the power grid and the
clock tree stay. New cells are placed around the old ones, which do not move, and
only the nets whose pins changed are routed again.

Building a revision
-------------------

``make eco1`` builds ECO 1 from the base's final database, and ``make eco2`` builds
ECO 2 from ECO 1's. Each stage is content-keyed like the base stages
(flow/stage.sh), and each revision's keys take in the key of the revision before, so
a change of the base rebuilds both ECOs and an unchanged revision is not built again.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Stage
     - Work
     - Result
   * - eco1-sources
     - Copies rtl/, tb/, tests/, model/ and design.json to build/eco/eco1/src
       (ECO 2 copies ECO 1's copy), applies the three patches with ``patch -p1``
       and generates the revision's cases with ``model/gen_cases.py --revision``.
       A link tests/cases/eco1 leads to them, because the sign-off bench runs from
       the project's root.
     - build/eco/eco1/design.json, the design description of the revision's
       sign-off run (flow/eco_design.py), with the copy's paths
   * - eco1-synth
     - Synthesis of the copy's RTL with flow/config.mk unchanged, in a flow folder
       of its own (WORK_HOME build/eco/eco1/flow)
     - 1_2_yosys.v, the ECO netlist that sign-off proves the layout against
   * - eco1-route
     - flow/eco_revision.tcl on the previous revision's 6_final.odb, the base's
       repair stage (flow/route_repair.tcl) on its result, and a last slow
       extraction, which fails the stage if flow/open_nets.py finds an open net
     - 5_route.odb and 5_route.sdc of the revision's flow folder
   * - eco1-clock-sinks
     - The base's clock sink stage (flow/clock_sinks.tcl) on the revision's
       5_route.odb, and a last slow extraction, which fails the stage if
       flow/open_nets.py finds an open net
     - 6_1_fill.odb and 6_1_fill.sdc of the revision's flow folder
   * - eco1-final
     - The flow's final stage: reports, netlist, GDS
     - 6_final.odb, 6_final.gds
   * - eco1-handoff
     - flow/handoff.tcl and flow/abstract.tcl, as for the base
     - build/handoff/eco1: GDS, LEF, netlist, SDC, SPEF and Liberty by corner

The functional patch
--------------------

No tool computes a functional patch, so flow/eco_patch.py finds it from two
netlists: the routed database's, as flow/eco_revision.tcl writes it out, and the
ECO's synthesized one. Register names match between the two (a trailing flop type
such as ``$_DFFE_PP_`` aside), but gate and net names do not, and the database
holds the flow's buffers, resized cells, clones, swapped pins and scan flops. Both
netlists are therefore reduced to the same form. A net is known by what computes it
from the registers, macros, clock gates and ports. Buffers and inverter pairs are
passed through, a cell is known by its Liberty function rather than its size, and
inputs that the function leaves interchangeable are sorted. On run 14's database against the
netlist it was made from, every register, macro and port input then has the same
key, except the eight scan outputs, which the flow's scan stitching drives.

Synthesis maps the whole design at once, so the ECO netlist restructures logic far
from the change. For ECO 1 on run 14's database, 6,759 register inputs differ in
structure, of which 47 differ in random simulation (4,096 patterns). Where
simulation finds no difference, the pair becomes an output of one miter, which ABC
sweeps (``fraig``), and only a pair whose output becomes constant is taken as equal.
An input that is neither proved equal nor different is taken as changed, which is
the safe side: the upper bits of the rounded products differ only when a carry runs
far, which random patterns seldom reach, and they stay unproved and are patched.

The new logic of a changed input reuses every database net that is equal in
structure or proved equal by the same sweep, and takes its other gates from the ECO
netlist, at the size that synthesis gave them. Logic of the database that the patch
leaves without a reader is removed. A removed register counts as no reader, and its
output is not followed back to its input cone, although its scan successor reads it
until the revision script moves that load round it: otherwise ECO 2 on run 31's ECO 1
kept the comparator cone behind the removed store_max2[0][11], and three of its
gates read that register's output with nothing driving it. Cells that nothing read
before the patch, such as the clock tree's dummy loads, stay. Registers that synthesis leaves without a name
get a number that changes from one run to the next, and the ECO netlist's take the
name of the database's register whose inputs simulate alike.

New flops get the scan replacement of flow/scan.tcl and join the existing clock
tree and chains:

* The clock pin goes to the nearest leaf net of the same clock (the same gate or
  port, through the tree) that drives fewer than 8 sinks, the Liberty fanout limit.
* The flop goes into the chain of its clock after the nearest chain member: it
  takes the net that fed that member's successor, and the successor takes the new
  flop's output. A synchronizer's first stage stays out, as in the flow.

The physical ECO
----------------

flow/eco_revision.tcl and flow/route_repair.tcl run in the flow's environment,
one after the other in sessions of their own, and write the route stage's results
of the revision's flow folder.

#. The fill cells are removed, the database's netlist is written out and the patch
   is computed.
#. The incremental global route is started, and the patch is applied: new cells at
   the mean place of their neighbours, new connections, removed cells and the nets
   that lost their last pin.
#. An input port whose net the patch has connected to logic gets a sg13g2_buf_4
   between (PORT_eco_buffer), as the base flow buffers every read input port;
   buffers, delay cells and diodes on the port's net stay. ECO 2 reads bin_ovl,
   which the base and ECO 1 leave unread.
#. repair_design on placement estimates, with the flow's margins. The old nets were
   repaired on such estimates by the base flow, so this pass finds little else.
#. Setup repair (repair_timing) with every old cell held by its dont-touch flag,
   so that only the new logic is sized and buffered, and the repair does not reach
   into the base's own failing paths.
#. Hold at each pin that the patch drives, with a delay cell (FRF_PIN_HOLD_CELL)
   while the pin misses the flow's hold margin on estimates. A hold repair of the
   whole design took in 4,284 of the base's endpoints on these estimates, whose
   hold was closed on others.
#. Every old cell is locked, and detailed placement legalizes the new and resized
   ones around them. With FRF_ECO_NO_ROUTE set to 1 the script stops here and
   writes 5_1_eco.odb, so that the patch can be proved before the route.
#. The wires of every net whose pins changed or moved are removed, and the global
   router routes those nets.
#. Detailed routing. The router misreads the wires of the clock trunk's
   double-width rule when it reads them from a saved database, so the rule is
   taken off the trunk nets while it routes and put back after. The result is
   5_1_eco.odb.
#. The base's repair stage (flow/route_repair.tcl) runs on 5_1_eco.odb
   (FRF_REPAIR_INPUT) with the base's number of rounds: each round extracts
   the slow and fast corners, lists the open nets, puts diodes on the antenna
   nets, repairs the classes that miss on the extraction, legalizes and routes
   the changed and open nets again; open nets are routed again after the last
   round until the extraction finds none. repair_antennas names its diodes
   ANTENNA_1 and up in each session and crashed on a name that the base flow's
   diodes had taken, so those keep their names under others while it runs, and
   the new diodes take the revision's prefix (FRF_DIODE_PREFIX). Up to e95fe49 a
   script of its own (eco_route_round.tcl) routed the open nets and repaired
   antennas alone.
#. Fill cells, and the database and SDC are written.
#. The base's clock sink stage (flow/clock_sinks.tcl) gives a buffer of its
   own to any clock pin over 142.5 ps of slew at the typical corner or more than
   0.585 ns before its clock's latest sink at the slow corner, on an
   extraction of the revision, mends the repair stage's last antenna nets and
   the drivers within 1% of a capacitance or slew limit or over it, and writes
   6_1_fill.odb. Its new cells, nets and diodes take names that the
   revision's start database does not hold (the base's run of the stage has
   used frf_drive_1, clksink_1 to clksink_33 and the diode prefix
   clock_sinks).

The rule on the trunk was measured on run 14's final database, with a detailed
route and no change (4 threads): with the rule on, the router read back 482
violations and left 114 open nets after fixing them; with it off, it read back 3
Metal4 spacing violations and left 3 clock nets open.

Checks
------

scripts/moved_cells.tcl measures the 1% limit on placed standard cells. It compares
the start database with the new one, and counts the start's placed standard cells
that moved, changed orientation or were removed. Fill cells are left out, since the
flow places them afresh. The kit needs no tap or end cells and the platform places
none. Antenna diodes and tie cells are counted. The script prints the share and the
first 20 offenders and exits non-zero above 1%. tests/flow/moved_cells.sh passes it
on a database against itself and with 0.5% of the cells moved one site, and sees it
fail with 2% moved.

Each revision has its own sign-off configuration, signoff/frf_eco1.toml and
signoff/frf_eco2.toml. Both include the locked limits and the settings that all
three revisions share (signoff/frf_common.toml), point at the revision's files and
design description, and hold a [frozen] table against the revision before it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Setting
   * - start
     - The previous revision's 6_final.odb
   * - keep
     - ports, pins, pin_order, outline, clock_tree. The netlist, the placement and
       the signal layers change by design.
   * - layers
     - TopMetal1 and TopVia1, which carry the grid alone
   * - except (ECO 1)
     - u_input.pass_ready_line[9], which the ECO netlist keeps while the base's
       synthesis found it constant, so its flop is added on a clk leaf
   * - except (ECO 2)
     - The 26 new flops, which are new sinks of the tree

ECO 2's configuration drops the unread-input allowance of bin_ovl, which it reads,
and lists u_status_cdc.held_rejected among the qualified crossings of the status
snapshot. Pending rows of a revision go under its own name (frf_eco1:..., frf_eco2:...).

``make signoff`` builds the base, then ECO 1, then ECO 2, and runs each revision's
steps as soon as its views exist, side by side with the next revision's build. Each
revision's steps run in order, each revision with its own log in
build/signoff/steps, and the target fails at the end if any step or build failed.
The ECO revisions run the sign-off command, tests/latency/run.sh of the copy,
scripts/four_state.sh on the copy's RTL, scripts/scan_shift.sh, scripts/clock_tree.tcl
on the final database, scripts/utilization.tcl against the base's floorplan, and
scripts/moved_cells.tcl against the revision before. Idle power is measured on the
base alone, because scripts/idle_power.sh runs the base revision's workload case.

What was run
------------

The base database of the present RTL has not been routed yet, so the flow was run on
run 14's final database (build of commit 2738709) with the ECO patches applied to
that commit's RTL, which differs from the present one only in the bank slices. The
ECO netlists were synthesized with the flow's settings (4 minutes 30 seconds each).
All runs used 4 threads, with two such jobs on the machine at a time.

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
     - 0.121%, pass (run with the earlier patch that removed 169: 0.133%)
     - 0.578%, pass

The inputs that simulation does not tell apart but ABC cannot prove equal are real
changes whose difference random patterns seldom reach: the upper bits of the rounded
products, and in ECO 2 the upper bits of the average counters, which a rejected
frame no longer advances. For ECO 2, 177 inputs change in u_input and at ahb_rdata,
and 26 flops are added (u_input.cur_ovl, u_input.frame_rejected_q,
u_input.st_rejected[7:0], u_status_cdc.held_rejected[7:0] and
u_status_cdc.st_rejected[7:0], as synthesis names them). On the present RTL against
run 17's global-routed database, the ECO 1 patch changes 142 inputs: the 96
product bits, and 46 solver inputs that read u_input.pass_ready_line[9], which the
ECO netlist keeps and the base's synthesis removed as constant. It adds 714 gates
and that flop, and removes 244 cells.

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

scripts/scan_shift.sh on the placed ECO 2 database passes on all eight chains: 5 x
1,855, 1,857, 1,871 and 104 flops, where run 14 has 7 x 1,855 and 96, so the 18 new
clk flops went into chains 5 and 6 and the 8 hclk flops into chain 7. A frozen
exception that matches no change fails sign-off (tried with u_input.pass_ready_line
on run 14's ECO 1, which keeps no such flop), so the ECO 1 exception holds only
while the synthesis of the present RTL keeps that flop.

An earlier patch reused a net behind a buffer that the patch itself had rewired,
which closed a loop. Sign-off's structure and equiv checks found it on the routed
ECO 1 database, and eco_patch.py now refuses a patch that closes a loop (seen to
refuse that one).

The routed ECO 1 of run 14 was made twice. The first, with the loop, took 1,971 s
in flow/eco_revision.tcl, of which 1,808 s in the detailed route, and its round
closed one open clock net (clknet_0_u_solver.u_intake.g_buffer[0].g_term[8].term_clk)
and inserted 23 diodes for 12 antenna nets, leaving one (206.7 against 200 on
Metal3). The second was ``make eco2`` in a copy of the project whose base stages
were given run 14's results, with the loop fixed but before the setup repair:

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
exceptions. It failed slack: setup -5.60 ns in mode func
at the slow corner, on the rounded products (u_lanes.g_lane[1].u_lane.prod_ri[0] to
prod[23], through a ripple of 30 new X1 gates on long wires), 134 endpoints, and
the base's hold misses (-0.21 ns at the slow corner, bank 3's read data to its own
A_DIN[0]). It failed electrical with 45 slew and 9 capacitance pins over at the slow
corner (run 14's base: 81 and 17). The setup repair of the new logic was added
after this run, and has not been routed. On placement estimates (mode func, slow
corner) it takes the rounded products from -4.62 ns on 65 endpoints to -0.47 ns on
23, with 105 new cells sized up and 135 buffers. Letting it size the database's
gates that the new logic reads as well (620 cells) gave -0.49 ns and moved 12 cells,
so the rest is the depth of the new logic itself: the ECO netlist rounds with a
ripple of about 30 gates after the sums.

The project's scripts on that revision's final database and RTL copy, as ``make
signoff`` runs them:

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

The setup repair leaves the placed ECO 1 equivalent (equiv, structure and frozen
pass), and moves no old cell (0.121%). ``signoff run signoff/frf_eco1.toml`` and
``frf_eco2.toml`` with ``--only lock,design,bench`` pass on the present RTL, with
the twelve bench runs of each revision's cases.

The ECO 2 patch has been placed and proved but not routed. ``make eco2`` was
stopped at its route stage. ECO 1 took 2 hours 20 minutes from its sources to its
hand-off views at 4 threads beside other jobs, 1 hour 48 minutes of it in the route
stage. ``make signoff`` with both ECOs has not been run from a clean checkout. The
base alone took 7 hours at 14 threads in run 14, so the whole target does not yet
fit the six hours that it is meant to.
