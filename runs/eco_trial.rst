ECO trial on run 14's database
==============================

The ECO flow (ECO revisions: build and checks) was first run on run 14's final
database, because the base database of the present RTL is not routed yet. The ECO patches were applied to
the RTL of commit 2738709, from which run 14 was built, and the ECO netlists were
synthesized with the flow's settings. Every run used 4 threads.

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

The routed ECO 1 after the fixes failed only slack (setup -5.60 ns on its own
rounded products, a ripple of new X1 gates) and electrical among the layout and
timing checks. A setup repair of the new logic alone followed, which leaves
-0.47 ns on 23 of them on placement estimates and has not been routed. Not yet run on the ECO
revisions: the whole sign-off command on a routed database of the present base, and
ECO 2's route.

ECO 1 with the rounding in the sum adders, placed on run 19's repaired database
-------------------------------------------------------------------------------

The ECO 1 patch now adds the half inside each sum's adder and corrects bit 8 on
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
reconvergence pessimism). The ECO has not been routed on this database.
