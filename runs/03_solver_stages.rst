Run 03: solver with split determinant and multiplier stages
===========================================================

Same floorplan and flow as run 02, with the solver of commit 11fc615 (determinant
partial products and sums split, the multipliers' normalize step narrowed, the
output format in two stages). ``make place NUM_CORES=8`` then ``make place-report``.

106,695 logic cells after synthesis. Core 3,415 x 2,627 um, 46.12% at the
floorplan and 47.78% after placement; scripts/check_floorplan.tcl passed 47 of 47
and 56 of 56 items. From the report::

    tns max -1799.94
    wns max -1.81
    Startpoint: u_banks.g_bank[2].u_bank.rdata[33]$_DFF_P_
    Endpoint: u_solver.u_intake.value[1000]$_DFFE_PP_
    Total          4684275       1136737           24.27%            11 /  8 / 7368

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS (ns)
     - -2.04
     - -1.81
   * - TNS (ns)
     - -1969.3
     - -1799.9
   * - Overflow
     - 9,988
     - 7,368

The worst path is unchanged in kind: 3 ns of return multiplexing and wire from a
slice's read register to the solver, then 4.4 ns of leading-zero count and shift
that convert the sum to floating point before it is stored. The solver's own
stages gained about 0.2 ns of WNS and 170 ns of TNS. The conversion has to move
out of the arrival cycle, by storing the raw sums and converting them as they are
read, since a register on the return bus would push the last return past the
16-cycle window.

.. image:: images/place_03.png
   :width: 600
