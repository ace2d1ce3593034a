Run 28: the line-rate and pass-end mends, laid out in a clean build
===================================================================

Two RTL defects were mended in the base (60a48f8). frf_solver decided the
window's advance and the next read together at step 14, so a read had 15 cycles
from rd_req to rd_done. Since the slices' return register (R18) a read takes up
to 16, and at two lanes about half the windows of a pass started a cycle late.
The solver unit bench's read engine never took more than 15 cycles, and the
top-level bench had no check of the header spacing, so neither saw it. The banks
now raise rd_done_next a cycle before rd_done, and the solver requests the next
line a cycle before the advance. frf_input held a vector against a finished pass
in the cycle of pass_done, when read_line is already back at 0; unread[0] is now
masked with pass_done.

Bench results
-------------

The rates case checks both (0ef8273). tests/lanes/run.sh runs it at three and
four lanes.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lanes
     - Line 0 to 399, res_ready high
     - Pass end at four lanes
   * - 6254032 (before)
     - 2
     - 6,581 cycles, 197 of 399 gaps of 17 cycles
     - not reached at two lanes
   * - 6254032 (before)
     - 3
     - 6,517 cycles, 133 gaps of 17
     - not reached at three lanes
   * - 6254032 (before)
     - 4
     - 6,384 cycles
     - lines 68 and 116 held after their headers
   * - 60a48f8 and later
     - 2, 3, 4
     - 6,384 cycles, every gap 16
     - no hold

With this commit's unit bench model (returns 4 to 16 cycles after the request),
tests/solver/run.sh fails the RTL of 6254032 on 221 request intervals and passes
the mended RTL. tests/banks/run.sh passes at two, three and four lanes.

The layout
----------

``make signoff NUM_CORES=13`` in a fresh worktree with an empty build folder,
started at da1ecd8. After the global-route stage it was stopped and started
again at deba1d7 (bench and ECO patch commits; every stage input up to
there is the same, so the stages reported "up to date"), and the sign-off run
below was made again at 408007f. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan
     - 3 min, 1 min
   * - placement
     - 19 min
   * - clock tree
     - 5 min
   * - global route
     - 11 min
   * - detailed route
     - 40 min
   * - repair, three rounds
     - 51 min
   * - final, hand-off views
     - 5 min
   * - total to the views
     - about 2 h 15 min

The repair stage's extractions, at the slow corner for setup and the fast one
for hold (FLW-0792):

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup (ns)
     - Hold (ns)
     - Slew / cap pins
     - Antenna nets
   * - route stage (round 1)
     - -1.600
     - +0.038
     - 55 / 19
     - 313
   * - after round 1
     - -0.521
     - -0.027
     - 9 / 10
     - 49
   * - after round 2
     - +0.198
     - +0.091
     - 2 / 0
     - 12
   * - after round 3 (report only)
     - +0.198
     - +0.088
     - 0 / 0
     - 0

After round 1 the worst setup paths were recovery checks from test_mode into
the reset pins of u_input and u_banks, through fanout70266 (a buf_1 on 0.43 pF,
2.7 ns slew) that round 1 had inserted on estimates; round 2 resized it.

Sign-off
--------

The first sign-off run in the make (408007f's bench was not yet in) ended::

    SIGNOFF FAIL frf (not signed off): 25 passed; failed: coverage, antenna,
    electrical; open: clocks; not applicable: frozen, rebuilt, levels, faults,
    record

* coverage did not build: Verilator's function splitting cut the bench's main
  initial block inside the power-on reset's fork (``__Vfork_1__sync`` not
  declared). The fork has its own initial block since 3dcda53.
* antenna and electrical failed only on their pending rows, under which nothing
  failed any more. Those rows are gone, and signoff/pending now keys each row on
  a failing item.
* clocks: one clock pin at the typical corner in each mode,
  ``u_solver.u_reference.u_det.pair[0][84]$_DFF_P_/CLK`` at 260.73 ps against
  150 ps, 1 of 13,697 pins.

Figures from that run: setup +0.198 ns (func, slow), hold +0.087 ns (fast),
+0.160 ns (typical), +0.255 ns (slow); 0 router violations, DRC clean, IR drop
0.12% (1.4 mV), power 99.4 mW on the workload, utilization 50.94%, port skew
0.19 ns.

The sign-off run again at 408007f (``signoff run signoff/frf.toml --record -j
14``, 21 minutes, runs/signoff.csv) ended::

    SIGNOFF OPEN frf (not signed off): 28 passed; open: clocks; not
    applicable: frozen, rebuilt, levels, faults, record

Coverage, antenna and electrical pass, and the clocks check is open on its
three pending rows. The stand-alone hand-off SDC checks were run against the
first sign-off run's reports, not against this one; the timing of the database
is the same.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - tests/latency/run.sh
     - pass, 15 cycles at every offset (bound 17)
   * - scripts/four_state.sh
     - pass, 12,993 checks
   * - scripts/scan_shift.sh
     - pass, chains 0 to 6 with 1,942 flops, chain 7 with 95
   * - scripts/idle_power.sh
     - pass, 6.133 against 91.784 mW (6.7%, limit 15%)
   * - scripts/clock_tree.tcl, CTS database
     - pass, clk 2.079 to 2.448 ns, skew 0.369 ns
   * - scripts/clock_tree.tcl, final database
     - fail, clk 2.019 to 2.627 ns, skew 0.607 ns against 0.600 ns
   * - scripts/utilization.tcl
     - pass, 50.94% (46.83% at the floorplan)
   * - scripts/handoff_sdc.sh, 3 modes at slow and fast
     - pass, every port endpoint within 1 ps of the first sign-off run

The extracted tree misses skew by 7 ps. Run 27's missed by 83 ps, with
insertion delay 2.706 ns; the clock tree stage has not changed, so the
difference comes from the placement of the mended netlist and the repair
stage's rounds.

ECO 1
-----

The ECO 1 revision on this database now routes its changed nets as the repair
stage does (9e21297). Its patch (1,149 cells added, 663 removed, 3,891
connections) was placed, and its setup repair took the new logic from -3.56 to
-0.80 ns on placement estimates. The global route of its 1,946 changed nets
took 18 s, and the detailed route then stopped at once with DRT-0222 (a pin
that no guide visits) on ``u_solver.u_output.store_max2[0][10]$_DFFE_PP__9968/L_HI``
and ``_272657_/Y``. Both nets had only their driver left: the patch removes
the flop ``u_solver.u_output.store_max2[0][10]``, and the tie cell on its
RESET_B and the o21ai on its D then drove nothing. The flop was also in a scan
chain, and its Q net kept the next flop's SCD without a driver.

flow/eco_revision.tcl now closes a scan chain round each flop the patch
removes (the next SCD or the scan_out port takes the removed flop's scan
input), removes the cells left driving nothing and the cones behind them, and
stops with FLW-867 on any net of a single cell pin before the global route.
A run of the script up to placement (FRF_ECO_NO_ROUTE) on run 28's final
database moved 1 scan load, removed 26 cells without a load, and found no net of a single cell pin
after placement (setup -3.56 to -0.80 ns on estimates, as before).
The revision has not been routed with it, ECO 2 was not built, and no ECO
revision was signed off.
