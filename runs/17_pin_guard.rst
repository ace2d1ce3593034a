Run 17: pin hold cells with a larger setup guard, to global route
=================================================================

Run 17 is ``make grt NUM_CORES=12`` in a worktree of branch run17: run 16's
commit b110bb0 and fd2f63d, which raises the setup guard of the SRAM pin hold
cells (FRF_PIN_HOLD_GUARD) from 0.3 ns to 1.5 ns. Synthesis, floorplan and
placement were taken from run 16's build folder. The content keys of those
stages matched, so only the clock tree and global route stages ran (18:18 to
19:03). It was stopped by design after global route, to judge the change there.

The clock tree stage reported::

    [INFO FLW-0773] 840 delay cells at SRAM input pins, 136 pins left to repair_timing

Run 16 reported 980 and 28. Setup after the stage was again -0.06 ns and hold
+0.15 ns. Global route had no overflow. Its setup repair ended at -0.633 ns on 62
endpoints (flow SDC), as in run 16.

The same probes as for run 16, on 5_1_grt.odb with the func SDC and global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Setup, slow
     - -0.72 ns
     - -0.65 ns
   * - TNS
     - -13.6 ns
     - -12.8 ns
   * - Hold, both corners
     - +0.04 ns
     - +0.03 ns
   * - Pin hold cells / on pins under 0.5 ns of setup slack / negative
     - 980 / 68 / 7
     - 840 / 2 / 0
   * - SRAM input pins missing setup
     - 10 (worst bank 8 A_DIN[29], -0.72 ns)
     - 9 (worst bank 8 A_DIN[62], -0.57 ns; A_DIN[29] -0.24 ns)

The guard takes the pin cells off the pins that need their setup slack. The
worst path is now solver multiplier 2's low product (-0.65 ns), which is logic
depth, with bank 8's adders next. Bank 8's A_DIN bits still carry delay cells
that repair_timing put into their carry chains, and one long net inside the chain.

Not done: detailed routing, extraction and sign-off of this database. The
global-route figures are estimates, which in runs 14 and 16 read better than the
first extraction.
