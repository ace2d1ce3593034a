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
