Outline at RTL freeze
=====================

The core is sized by flow/core_size.tcl so that the standard cells (as their scan
versions) and the nine SRAMs fill 46% of it, at an aspect ratio of 1.3. For the
netlist of the frozen RTL (commit 89e4a87, run 08) the flow reported::

    [INFO FLW-0710] Core 3380.64 x 2600.64 um for 1669996 um2 of cells and 2375515 um2 of macros

After the rows are snapped to the site grid, the floorplan database has these
figures, with a 10 um margin between core and die on every side:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - Die
     - 3,400.64
     - 2,620.64
     - 8.912
   * - Core
     - 3,380.16
     - 2,596.86
     - 8.778

scripts/utilization.tcl read 46.09% on that floorplan (47.28% after placement). These are the figures that
the outline limit can take.
