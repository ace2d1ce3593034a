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
until the revision script moves that load round it. Otherwise a removed register's
input cone would stay, with gates that read its undriven output, as ECO 2 did in
run 31 (runs/31_eco_electrical.rst). Cells that nothing read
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
     - Registers that the revision's synthesis keeps or names differently from
       the base's: u_input.pass_ready_line[9], which the base's synthesis finds
       constant, so its flop is added on a clk leaf, and
       u_solver.u_output.store_max2[0][10] and [0][11], equal bits of a signed
       maximum that synthesis keeps as one register under either name
   * - except (ECO 2)
     - The 26 new flops (u_input.cur_ovl, frame_rejected_q and st_rejected,
       u_status_cdc.held_rejected and st_rejected), which are new sinks of the
       tree, and the ECO 1 names above, which ECO 2's synthesis names as the
       base's does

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

ECO 1 and ECO 2 of the present RTL were built by ``make signoff`` on run 31's base
and signed off in run 32 (runs/32_eco_rebuild.rst), with their figures in the
README (Status). The flow was first tried on run 14's database
(runs/eco_trial.rst).
