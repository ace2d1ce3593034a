Run 02: two lanes, wider column gaps, pipelined solver
======================================================

Three changes went in after run 01: LANES = 2 from the sizing synthesis
(runs/sizing.rst), column gaps of 140 um in place of 80 um, and a solver whose
determinant, multiplier arrays and sum alignment take more stages. RTL and flow of
commit dc81f3b, ``make place NUM_CORES=8`` then ``make place-report``.

The synthesis gave 105,852 logic cells (the solver's extra stages added more than
the lanes saved). The core is 3,400 x 2,616 um, 46.08% at the floorplan and 47.70%
after placement by scripts/check_floorplan.tcl, which passed 47 of 47 items on the
floorplan and 56 of 56 on the placed database.

From build/flow/reports/place/timing.rpt and the global-route estimate::

    tns max -1969.28
    wns max -2.04
    Startpoint: u_banks.g_bank[8].u_bank.rdata[2]$_DFF_P_
    Endpoint: u_solver.u_intake.value[720]$_DFFE_PP_
    Total          4641064       1075096           23.16%            14 / 13 / 9988

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - WNS, slow, func (ns)
     - -2.24
     - -2.04
   * - TNS (ns)
     - -361.9
     - -1969.3
   * - Global-route overflow
     - 17,573
     - 9,988
   * - Logic cells
     - 104,878
     - 105,852

The worst path moved out of the solver's arithmetic to the read return: a slice's
read register in the macro channels drives the 128-bit return bus, and the solver
converts the word to floating point in the same cycle it arrives, about 2 mm away.
The TNS grew because the pipelined solver has many more endpoints near the limit,
each a few hundred picoseconds short once wires are counted. The fix is a register
on the return bus at the solver's edge ahead of the conversion, and more solver
stages (next run). The overflow halved with the wider gaps and is now spread over
Metal2 to Metal5, so the floorplan is kept.

.. image:: images/place_02.png
   :width: 600

Not checked: hold, the test modes and everything after placement.
