Lane count from the first synthesis
===================================

The lane count is chosen from the cell count of the whole block at LANES = 2, 3
and 4, taking the count nearest the planned 32,000 cells. ``flow/sizing.sh``
copies the RTL, sets LANES in the copy of frf_pkg and runs the flow's own
synthesis step (ORFS, ABC_AREA = 1) for each value. Counts leave out buffers,
tie cells and the nine SRAM macros. RTL of commit f39dc03.

.. list-table::
   :header-rows: 1

   * - LANES
     - Interval (cycles)
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 2
     - 11
     - 102,217
     - 10,648
     - 1,361,158
   * - 3
     - 7
     - 110,533
     - 11,075
     - 1,456,494
   * - 4
     - 6
     - 117,176
     - 11,281
     - 1,537,255

Every count is far above 32,000, so the nearest is LANES = 2, and the package is
set to two lanes. The solver dominates: about 63,000 cells by a synthesis of
the solver alone, against about 15,000 in the plan's estimate. With two lanes
the bin-vector interval is 11 cycles, which the statement of work accepts after
trial synthesis, but the specification's goal of one vector every 7 cycles
(bench_bin_interval_cycles at most 7) can no longer be met and is listed in
signoff/pending.

Each count also exceeds 1.5 times the specification's ceiling of 64,000 cells
(96,000), so the sign-off size check fails too. The same synthesis with
ABC_AREA = 0 gave 95,294 logic cells at LANES = 2, 7% fewer but with slower
logic, and was not adopted. The solver's size is the open item, also in
signoff/pending.

Sizing again after the solver changes
-------------------------------------

The same script, run on the RTL of commit 89e4a87 with the flow's present synthesis
(ABC_AREA = 1 with Booth-encoded multipliers), gives these counts:

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Flops
     - Cell area (um2)
   * - 2
     - 92,276
     - 13,088
     - 1,375,895
   * - 3
     - 97,622
     - 13,318
     - 1,439,131
   * - 4
     - 102,412
     - 13,549
     - 1,498,571

Two lanes are still nearest the planned 32,000 cells, so LANES stays at 2. Three
lanes would also exceed the ceiling of 96,000 cells in synthesis.
