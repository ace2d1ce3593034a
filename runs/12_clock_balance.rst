Run 12: clock balance in the CTS stage, repair stage in one session
===================================================================

Run 11 balanced the clock tree after detailed routing, and the repair stage's
detailed route left 120 trunk nets open. Run 12 moves the balance into the clock
tree stage, ahead of any routing, and changes the repair stage so that the router
never reads a trunk net back from a saved database (RTL of the freeze, 89e4a87).

Clock balance before routing
----------------------------

flow/clock_balance.tcl runs in the CTS stage after the SRAM clock pins have joined
their leaves. Its arrivals come from placement estimates with the tree's wires on
Metal4 and Metal5, where the global router puts every clock net, at 1.12 times the
nominal resistance and capacitance, as the slow corner is extracted. On run 10's
tree these estimates stood within -0.15 and +0.13 ns of the extracted arrivals for
98% of the sinks. With the nominal figures the bank slices read 0.18 ns early, and
arrivals from a global route were no closer (bank sinks -0.22 to +0.22 ns).

The chains are trimmed from the root down, as the repair stage of run 11 did. Early
branches are then lifted where they leave the tree: a first version buffered every
early sink alone and gave 1,097 flops a buffer of their own, where a buffer at the
head of a branch serves them all. A buffer on a short net adds less than the 0.1 ns
that the walk assumes, so the walk runs three times::

    [INFO FLW-0782] Clock sinks after the trim: 1.913 to 2.654 ns, target 2.657 ns
    [INFO FLW-0788] Pass 1: clock sinks 1.913 to 2.654 ns
    [INFO FLW-0788] Pass 2: clock sinks 2.100 to 2.654 ns
    [INFO FLW-0788] Pass 3: clock sinks 2.209 to 2.654 ns
    [INFO FLW-0785] 14 delay buffers removed, 23 buffers on early branches, 7 sinks behind a buffer of their own
    [INFO FLW-0772] 204 clk trunk nets on the double-width rule

scripts/clock_tree.tcl on 4_cts.odb, with the same wire figures::

    PASS clk insertion delay 2.669 ns, limit 2.700 ns
    PASS clk skew 0.458 ns, limit 0.600 ns
    PASS hclk insertion delay 0.607 ns, limit 2.700 ns
    PASS hclk skew 0.016 ns, limit 0.600 ns

The latest sinks are now the solver's result stores behind their second gate level
(2.669 ns), and the bank slices spread by 0.16 to 0.29 ns each.

Opens from the detailed router
------------------------------

Two trials on run 10's routed database, at 3 threads beside this run, found the
cause of run 11's open trunk nets. The repair stage with no clock net changed left
101 trunk nets open after its detailed route (flow/open_nets.py on a slow
extraction of its result), and the router then stopped in the antenna round with
94 broken nets::

    Error: checkConnectivity break, net clknet_2_0_0_solver_clk_trunk
    [ERROR DRT-0206] checkConnectivity error.

A detailed route of the unchanged, clean database in a fresh session, with no
other command, found 463 violations in the wires it had read back, cleared them,
and left the same 101 trunk nets open. The router therefore damages wires on the double-width rule when it reads them from a
saved database, and it did not do so through the antenna rounds of the route stage,
where the trunk stays in its own data. The repair stage now removes the trunk nets'
wires before its detailed route, routes them afresh with the changed nets, and runs
the antenna rounds in the same session. flow/eco_finish.tcl only places fill cells.
The stage fails if flow/open_nets.py finds an open net in a slow extraction of its
result.

Route from a clean checkout
---------------------------

``make signoff NUM_CORES=12`` ran in a fresh clone of commit 7bfb6b8 (the checkout
was brought to f4dc830, with the repair stage above, while it routed). Synthesis,
floorplan and placement reproduced the earlier placement: the CTS stage trimmed
the same chains and gave the same arrivals. That commit also had repair_design aim
30% under the slew and capacitance limits at global route, and there it inserted
278 buffers (127 slew and 147 capacitance misses on global-route parasitics) where
run 10 had inserted 42. Detailed routing did not converge. The first pass ended
after its 64 iterations with one short against VDD on Metal5 (a bank 5 A_DIN net
beside a macro-grid strap), and after 475 diodes the second pass spent ten minutes
an iteration on a crowd of cells beside bank 1's SRAM pins, where three of the new
sg13g2_buf_8 stood among hold buffers and the SRAM's tie cells::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing        4      2      1      1
    Short               24     21      8      4

It ended with 2 violations after 55 minutes and began a third antenna pass, and the
run was stopped there. Run 10 had routed the same placement in three passes that
each reached no violation. The margin now stays in the repair stage only, where
nets are judged on their extracted wires, and the flow continued in the working
build from the clock tree stage (commit 611a0bd), where global route inserted 48
buffers.

Route and repair in the working build
-------------------------------------

With the Liberty limits at global route, repair_design inserted 48 buffers, and
global route ended without overflow at -0.59 ns on its own parasitics. Detailed
routing converged in every pass (57,573 violations to none, then 483 diodes, 4
and 1 more), in about 50 minutes at 12 threads.

The repair stage read -1.79 ns of setup and -0.06 ns of hold on the extracted
routed database, repaired 270 slew, 406 capacitance and 36 fanout misses (counted
30% under the limits), and reached +0.05 ns for setup and hold on its estimates.
Its detailed route, which took 1,454 changed nets and the 336 trunk nets routed
afresh, did not converge::

    Number of violations: 20178 3802 3444 1970 1910 1817 1772 1740 1709 1674 1600
                          1533 1523 1494 1493 1493
    Viol/Layer      Metal4   Via4 Metal5
    Metal Spacing      138      0     72
    Short             1213      0     65

The double-width trunk no longer finds room on Metal4 beside the finished wiring,
so the stage was stopped after 16 iterations and is now off (FRF_REPAIR = 0 in
flow/back_end.mk). The routed database goes to the final stage as it is. The
repair belongs in the route stage's own session, ahead of the antenna passes,
where the trunk is routed with everything else and stays in the router's data.

The final stage, the hand-off views and the whole sign-off run were made on that
database in a clone of 611a0bd (the flow that ``make signoff`` now runs).

Results
-------

Own scripts on run 12's final database (clone of 611a0bd):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/clock_tree.tcl, CTS database
     - pass: clk 2.211 to 2.669 ns, skew 0.458 ns; hclk 0.607 ns, 0.016 ns
   * - scripts/clock_tree.tcl, hand-off slow SPEF
     - fail: clk 2.185 to 2.710 ns (limit 2.7), skew 0.525 ns (limit 0.6); hclk
       passes. The latest sinks are the solver's determinant registers, 17 cells
       deep, 0.04 ns later than estimated
   * - flow/open_nets.py, hand-off slow SPEF
     - 0 open nets
   * - scripts/scan_shift.sh
     - pass, all eight chains (7 x 1,855 and 96 flops)
   * - scripts/utilization.tcl
     - 49.32%, 3.23 points above the floorplan's 46.09%, cell area +17.0%
   * - scripts/idle_power.sh
     - pass: idle 6.010 mW is 7.1% of replay 84.512 mW (limit 15%)
   * - tests/latency/run.sh, scripts/four_state.sh
     - pass (15 cycles against 17), pass

The bank slices, which spread from 2.59 to 3.18 ns in run 10, now lie within 2.33
and 2.70 ns. One flop of bank 2 still has a slow edge (164 ps at the typical
corner against 150 ps): the balance gave it a buffer of its own, but placed the
buffer beside the branch driver, 650 um away, so the buffer drives the same long
wire. flow/clock_balance.tcl now places a single load's buffer beside that load
(0b4ee04, after run 12). The CTS stage with that change, in the working build,
gives the pin a 31 ps edge at the slow corner on placement estimates (0.406 ns
before), with the same sinks, 2.209 to 2.654 ns, and scripts/clock_tree.tcl
passing at 2.669 ns and 0.458 ns. It has not been routed.

The whole sign-off run (``signoff run signoff/frf.toml --record``, figures in
runs/signoff.csv) first failed drc, lvs, routing and parasitics only on their
pending rows of run 11, which no longer had a failure under them. With those rows
removed it was run again on the same database::

    SIGNOFF OPEN frf (not signed off): 25 passed; open: slack, clocks,
    electrical, goals
    fail setup/func/slow_1p08V_125C: -1.8152 ns, u_input.phase[3]$_DFF_PN0_/Q to
        u_banks.g_bank[4].u_bank.address_q[6]$_DFF_P_/D; 155 of 26970 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.069141 ns, u_banks.g_bank[5].u_bank.transport[35]
        to its SRAM's A_DIN[43]; 16 of 26963 endpoints miss
    fail slew/func/slow_1p08V_125C: 96 pins over; worst _276357_/C1 4.681 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 38 pins over; worst place57521/X 440.7 fF
    fail slew/func/typ_1p20V_25C: 164.29 ps (at most 150),
        u_banks.g_bank[2].u_bank.transport[36]$_DFFE_PP_/CLK; 1 of 13088 pins over

DRC passed on the main rules of the kit's deck (the extra rule groups and density
were not run), and LVS matched with the SRAM as a black box.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12
   * - Setup WNS, slow (ns)
     - -1.68
     - -2.16 (trunk open)
     - -1.82
   * - Hold WNS (ns)
     - -0.07
     - -0.28 (trunk open)
     - -0.07
   * - Open nets
     - 0
     - 120
     - 0
   * - clk insertion, skew (ns)
     - 2.33 to 3.18, 0.85
     - not measurable
     - 2.185 to 2.710, 0.525
   * - Slew / capacitance pins over
     - 92 / 34
     - 118 / 39
     - 96 / 38
   * - DRC markers (main deck)
     - not finished
     - 3
     - 0

Not run: the repair stage to its end (stopped, see above), the kit's extra DRC
rule groups, density, and ``make signoff`` from one clean checkout to its end.
