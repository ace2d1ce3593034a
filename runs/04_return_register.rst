Run 04: registered read returns and an output skid register
==========================================================

Run 03 failed on 1,632 endpoints, 1,477 of them in the solver's intake, where a
read return crossed the die from a slice's read register and was converted to
floating point in the same cycle. The next group came from res_ready, which arrives
5.2 ns into the cycle and enabled every stage of the output path and, through the
store state, the read request registers.

Two RTL changes followed. The intake now registers each return at the solver's
edge and converts it in the next cycle, and the flags that the header needs at the
window's advance are taken directly from the return bus (doc/solver.rst, Schedule).
The output stage gained a one-word skid register, so its stages move on a flop and
res_ready drives only the output and skid registers. Both benches passed
(tests/solver/run.sh, 2,400 lines, and ``signoff run --only bench``, 15 of 15).

The same RTL was placed twice from the working tree after commit c186749, with
ABC_AREA = 1 (the flow's setting) and with ABC_AREA = 0, each by the flow's own
synthesis, floorplan and placement at four threads and flow/place_report.tcl.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04, ABC_AREA = 1
     - Run 04, ABC_AREA = 0
   * - Logic cells
     - 106,695
     - 107,476
     - 100,600
   * - WNS (ns)
     - -1.81
     - -1.01
     - -1.07
   * - TNS (ns)
     - -1,799.9
     - -14.42
     - -36.54
   * - Overflow
     - 7,368
     - 6,615
     - 7,128

With ABC_AREA = 1 the worst path is a lane's product register, slowed by one
operand flop that drives a long wire alone::

    0.267    1.656    1.367    1.367 ^ u_lanes.g_lane[0].u_lane.b_im[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                9.887 v u_lanes.g_lane[0].u_lane.prod_ri[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The intake's conversion paths follow at -0.28 ns. With ABC_AREA = 0 the worst paths
are logic depth: multiplier 2 of the solver (9.96 ns of arrival), the bank 2 A_DIN
adder (-0.94 ns) and the lane products (-0.67 ns). The faster mapping stays. Both
netlists are above 96,000 logic cells, 1.5 times the specification's ceiling of
64,000, so the size still fails.
