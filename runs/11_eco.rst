Run 11: repair stage on the routed database
===========================================

Run 10 left the routed block with -1.65 ns of setup slack, 0.06 ns of hold misses
at SRAM data inputs, unrepaired slew, capacitance and fanout on long nets, and a
clock tree 0.48 ns over its insertion limit. The flow had no step after detailed
routing, so a repair stage was added between detailed routing and the final
stage: flow/extract.tcl extracts the routed database at the slow and fast RC
corners, and flow/eco.tcl balances the clock tree, repairs electrical limits,
setup and hold on those parasitics, and routes the changed nets again. The stage
ran on run 10's 5_3_fillcell.odb (RTL of the freeze, 89e4a87).

Clock tree
----------

The tree builder had put 62 delay buffers in 24 chains to match its branches. On
extracted arrivals every branch ended 0.5 ns or more later than the latest sink
needs to be, and the bank slices, which have no chain below their coarse gate's
root chain, spread from 2.59 to 3.18 ns by themselves. With every chain's delay
taken out the latest sink (bank 2's slice, at the east edge) arrives at 2.564 ns.
The stage keeps, from the root down, as many buffers of each chain as leave every
sink below it at or under 2.594 ns::

    Chain of 15 from delaybuf_47_clk: 0.110 ns a buffer, 13 kept, 350 sinks
    Chain of 6 from delaybuf_41_clk: 0.102 ns a buffer, 0 kept, 1293 sinks
    Chain of 9 from delaybuf_32_clk: 0.100 ns a buffer, 8 kept, 736 sinks
    Chain of 6 from delaybuf_26_clk: 0.115 ns a buffer, 4 kept, 6412 sinks
    Clock sinks: latest natural arrival 2.564 ns, target 2.594 ns, predicted 1.978 to 2.594 ns
    16 delay buffers removed, 10 sinks behind a buffer of their own

Nine bank flops hung straight on branch buffers at 1.98 to 2.04 ns, and one flop of
bank 2 sat on a long branch net with a 0.36 ns edge (287 ps at the typical corner in
run 10). Each got a sg13g2_buf_16 of its own. The 19 clock buffers that drove 16
loads each got a copy that takes the far half of the loads.

Repair
------

With the clock changes the slow-corner setup slack read -1.99 ns (the bank slices'
clock is 0.6 ns earlier). On the extracted parasitics, repair_design buffered 112
nets (41 slew, 42 fanout and 30 capacitance misses) and repair_timing resized 39
cells, swapped pins on 30 and inserted 223 hold buffers, to +0.05 ns for setup and
hold with a margin of 0.05 ns. Nets that the repair creates have no parasitics
until they are routed (EST-0027), so these figures are estimates until the final
extraction. Detailed placement moved only the 376 new and resized cells, by 2,550
um in all.

Routing
-------

832 nets whose pins changed or moved lost their wires and were routed again. The
incremental global route first ran in congestion rounds for over 25 minutes without
finishing, and was stopped; with congestion allowed it finished at once, and the
detailed router cleared the rest in about 15 minutes (0 violations). The first run
then stopped in antenna repair: the diodes' nets were routed globally without
congestion allowed, and the detailed router refused their guides::

    [INFO ANT-0002] Found 15 net violations.
    [INFO GRT-0015] Inserted 35 diodes.
    [ERROR DRT-0352] Input route guides are congested.

Antenna repair now allows congestion as well, and the stage saves the routed
database before antenna repair. With that the stage ran to the end: three antenna
rounds (15, 7 and 1 nets, 51 diodes) and no routing violation.

Opens on the trunk nets
-----------------------

The sign-off run on that result failed parasitics: 83 nets, all on the clock
tree's non-default rule, had no complete extracted network. The nets were routed
before the stage and extracted whole from run 10's database, and were already
open in the database saved after the stage's first detailed route. One of them, the
banks trunk ahead of clkbuf_0_banks_clk_trunk, had lost 172 um of its Metal4 wire
while both ends stayed::

    - net65386 ( clkbuf_0_banks_clk_trunk A ) ( wire65387 X ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 1605120 1396500 200 ) ( 1853760 * 200 )
      ...
      NEW Metal4 ( 1604640 919800 200 ) ( * 1223880 200 )
      NEW Metal4 ( 1605120 1224720 200 )
      NEW Metal4 ( 1605120 1396500 ) Via4_YX

The detailed router reported no violation on them. The missing pieces make the trunk look ideal to the
timer, so the timing figures of that run are not valid (bank flops at 1.43 ns of
insertion, setup -1.97 ns, hold -0.31 ns). The stage now removes the wires of every
net on a non-default rule as well (268 nets), so that the detailed router routes
them whole. With that the first detailed route again ended with no violation.

The stage is now two sessions: flow/eco.tcl ends with the database after that
detailed route (5_4_eco_route.odb), and flow/eco_finish.tcl runs the antenna rounds
and the fill cells on it, so that either part can be run again alone.

Slew and capacitance on detours
-------------------------------

The same run still had 115 pins over the slew limit and 38 over the capacitance
limit, most of them as in run 10. repair_design judges a net by its Steiner
estimate, so a net whose routed wire detours far beyond it passes. The worst is a
sg13g2_nand4_1 of the read path at (1,797, 941) um driving held_data[15] 427 um
north, at 4.15 ns against 2.51 ns. A trial stage read the slew and capacitance
misses on the extracted wires after repair_design and made their drivers stronger
(8 buffers to sg13g2_buf_16, and a sg13g2_buf_8 beside 50 other drivers, made in
the database because insert_buffer crashed in makeNewInstName). Its detailed route
did not converge: after 53 iterations 9 violations were left, and the trial was
stopped. The change is not in the flow, and the misses stay open.

Result on the final database
----------------------------

The stage as committed (flow/eco.tcl, then flow/eco_finish.tcl) ended with no
routing violation and, after three antenna rounds (15, 1 and 1 nets), no antenna
violation. The final stage, the hand-off views and a whole sign-off run followed
(``signoff run signoff/frf.toml --record``, flow of commit b1d24ec). Extraction
finds the trunk nets open again, now 120 of them::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 120 of 125827 loaded nets have no or partial parasitics
        (unrouted or open?): lanes_clk_trunk, clknet_2_0_0_solver_clk_trunk, ...

The DEF shows a real gap, for example on lanes_clk_trunk the Metal5 piece from
x = 1,551.86 to 1,602.72 um at y = 2,605.68 um, next to the clock root cells in
the top row. Routing these nets whole did not help, so the cause lies in how the
detailed router routes nets on the double-width rule in this session (after an
incremental global route with congestion allowed), not in the kept wires. The
original routing of run 10 had none of these opens.

With the open trunk nets the timer sees ideal wires on parts of the tree, so the
figures below are not valid sign-off figures. They are kept as the record of this
run::

    OPEN  electrical   16 of 28 items passed
        slew/func/slow: 118 pins over; worst held_data[15]/D 4.143 ns (at most 2.507)
        capacitance/func/slow: 39 pins over; worst fanout67919/X 533.8 fF (at most 300)
    OPEN  slack        53 of 63 items passed
        setup/func/slow: -2.163 ns, g_bank[5] replace_q to A_DIN[31]; 79 endpoints
        hold/func/slow: -0.282 ns, g_bank[8] replace_q to held_data[24]/SCD; 51 endpoints

The main DRC deck (the extra rule groups are now left out, as at a release of
this size; 25 minutes) found 3 markers on rerouted wires::

    fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (1553.76, 1812.09)
    fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (1663.36, 2378.09), (2518.86, 557.77)

The routing and LVS checks find the same 120 nets open, and the router's checker,
run afresh, finds 4 spacing and 217 minimum-area markers on Metal4 and Metal5
where their pieces end::

    FAIL  routing      4 of 9 items passed
        fail opens: 120 of 125862 signal nets open: lanes_clk_trunk (wire65388/A on
        Metal1 at 1042.850 1907.215 um does not reach lanes_clk_root/X), ...
        fail rules/Min_Area/Metal5: 152 ...
    FAIL  lvs          9 of 10 items passed
        fail opens: 120 opens

The run's last line, with the pending rows of its start (the rows for
parasitics, drc, routing and lvs were added after it)::

    SIGNOFF FAIL frf (not signed off): 21 passed; failed: routing, drc, lvs,
    parasitics; open: slack, clocks, electrical, goals; not applicable: frozen,
    rebuilt, levels, faults, record

gatesim, ir, power, mutants and the rest passed. The run was made with --record,
and runs/signoff.csv holds its figures.

The fanout items now pass in every mode and corner (the 19 clock buffers at 16 are
split). scripts/clock_tree.tcl on the hand-off SPEF fails, and says why: 37 clock
drivers have no parasitics in it. It reads 1.58 to 2.58 ns and 1.01 ns of skew on
what is there. scripts/scan_shift.sh passes on all eight chains,
scripts/utilization.tcl reads 49.42%, and scripts/idle_power.sh reads 7.1% (5.97
against 83.99 mW), with the same missing trunk parasitics in the typical SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Setup, func slow (ns)
     - -1.680
     - -2.163 (trunk nets open)
   * - Hold, worst mode and corner (ns)
     - -0.072
     - -0.282 (trunk nets open)
   * - Slew / capacitance / fanout pins over
     - 92 / 34 / 19
     - 118 / 39 / 0
   * - Trunk nets without complete parasitics
     - 0 (own extraction of 5_3_fillcell.odb)
     - 120
   * - Utilization (scripts/utilization.tcl)
     - 49.36%
     - 49.42%

The next step is to keep the trunk nets out of the repair stage's routing: the
clock balance belongs in the clock tree stage (flow/cts.tcl, from the same rule on
placement parasitics with the Metal4/Metal5 wire figures, which matched the
extracted arrivals within 0.2 ns in run 10), so that the routed trunk is never
routed again, and the slew and capacitance misses need the drivers strengthened
there or at global route, where the detours are already visible.
