Run 10: detailed route, GDS and the first whole sign-off run
============================================================

The global-routed database of run 09 (RTL of the freeze, commit 89e4a87) went
through detailed routing, fill cells, the final stage and the GDS merge by the
flow's own targets at 12 threads. Detailed routing took 55 minutes (8.3 GB at
most) in three rounds, because antenna repair after each round found violations
on the new wires (274, then 34, then 3, then none)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Metal fill was not drawn: the stage copied 5_route.odb, because the flow draws
metal fill only when asked to.

Own scripts on 6_final.odb
--------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scripts/scan_shift.sh
     - pass, all eight chains (6 x 1,855, 1,855 and 96 flops)
   * - scripts/utilization.tcl
     - 49.36%, 3.28 points above the floorplan's 46.09%, cell area +17.2%
   * - scripts/clock_tree.tcl, slow SPEF of ``make handoff``'s script
     - fail: clk insertion 2.330 to 3.178 ns (limit 2.7), skew 0.848 ns (limit 0.6);
       hclk passes

The latest clk sinks are in bank 2's slice, 18 cells deep. The tree is
lengthened on purpose in places: the ungated registers' branch carries a chain of
15 delay buffers (1.8 ns) that the tree builder added to meet the deep gated
branches, so the insertion delay is set by the deepest branch, not by distance.

Timing on the extracted database (OpenSTA, flow/handoff.tcl's SPEF, mode func)::

    slow:  tns max -33.73   wns max -1.65   tns min -0.10   wns min -0.06
    fast:  tns max 0.00     wns max 0.00    tns min -0.46   wns min -0.06

The worst setup path runs from the interval counter of the input stage through
the bank sequencer to the address register of bank 6, across the die, and ends on
three nets that routing left at 0.20 pF with 1.2 ns slews::

    0.18    1.12    0.92    8.88 ^ place54422/X (sg13g2_buf_1)
    0.20    0.77    1.00    9.88 v _275658_/Y (sg13g2_inv_2)
    0.20    1.29    1.35   11.23 ^ _275661_/Y (sg13g2_nand2_1)
    0.21    1.23    1.54   12.77 v _275820_/Y (sg13g2_nand2_2)
   -1.65   slack (VIOLATED)

The flow repairs timing up to global routing and not after detailed routing. The
next steps are a scripted repair stage on the routed database (repair_design and
repair_timing with the extracted parasitics, then an incremental route), and a tree
whose gated branches are shallower, so that the delay chains go.

Sign-off run
------------

``signoff run signoff/frf.toml`` on 6_final.odb and 6_final.gds, started on commit
b7f650d's configuration. Lines of its log as they came::

    PASS  lock, design, bench, size, placement, structure, antenna, coverage,
          equiv, crossings, mutants, grid, macros, power, exceptions,
          constrained, sdc, routing, ir, lvs
    FAIL  electrical   7 of 28 items passed
        fail slew/func/slow_1p08V_125C: 92 pins over; worst u_solver.u_intake.held_data[15]$_DFF_P_/D 4.145 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 34 pins over; worst place57521/X 421.5 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 19 pins over; worst clkbuf_0_hclk/X 16 (at most 8)
    FAIL  clocks       21 of 24 items passed
        fail slew/func/typ_1p20V_25C: 287.53 ps (at most 150), u_banks.g_bank[2].u_bank.transport[36]$_DFFE_PP_/CLK; 2 of 13088 pins over
    FAIL  rtl          7 of 8 items passed
        fail sync/ahb_hresetn: the design's JSON says "sync": true, but ahb_hresetn resets registers only asynchronously

The rtl failure was in design.json, not in the design: the AHB flops take
ahb_hresetn asynchronously, as the plan says, and design.json now says so. The
rtl check then passed in a run of its own (7 of 7). The timing reports of the run
give, worst over the listed paths:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - -1.680
     - 2.829
     - -0.072
     - -0.067
   * - shift
     - 26.431
     - 28.513
     - -0.071
     - -0.067
   * - capture
     - 26.431
     - 28.513
     - -0.072
     - -0.067

The verdicts of drc, gatesim, slack, corners, parasitics and record had not come
in when this record was written. DRC was still running in KLayout after 68
minutes on one rule group (extra0), and every group that had finished (front,
back, wells, extra1 to extra5) held no item in its report.
