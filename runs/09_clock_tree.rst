Run 09: clock tree and global route of run 08
=============================================

The placed database of run 08 (commit 89e4a87) went through the clock tree stage
(flow/clock_root.tcl before the tree, flow/cts.tcl after it) and global routing,
by the flow's own targets at 8 and 12 threads.

Clock tree
----------

The three coarse gates and a sg13g2_buf_16 after each sit in the top row under the
clk pin. The tree builder used sg13g2_buf_16 only, buffers 450 um apart and
clusters of 8 sinks. The nine SRAM clock pins joined leaves of their own slices 38
to 291 um away. After the tree the flow SDC was read again with propagated clocks,
and repair inserted 31 buffers and 529 hold buffers (1 minute 50 seconds in all)::

    worst slack max -0.16
    worst slack min 0.05
    tns max -3.41

scripts/clock_tree.tcl on 4_cts.odb (placement parasitics with the platform's
clock wire figures) fails both clock targets::

    12997 sinks (9 SRAM A_CLK), 2916 buffers and inverters, 10 to 21 cells deep
    insertion delay 2.578 to 3.827 ns, limit 2.700 ns
    skew 1.248 ns (latest minus earliest sink arrival), limit 0.600 ns
    FAIL clk insertion delay 3.827 ns, limit 2.700 ns

The latest sinks are bank slices in the south-east (17 cells deep), and the slices'
spread between A_CLK and their own flops is 0.17 to 0.77 ns against the planned
0.25 ns. The tree builder balanced against Metal4/Metal5 wire figures, so these
numbers are pessimistic for the trunk; the routed and extracted database decides.
The coarse gates' enables are short on the same parasitics (banks gate -0.40 ns,
lanes gate -0.01 ns, solver gate +0.21 ns), because their launching flops sit at the
end of the tree while the gates sit at its root (design review row R17).

Global route
------------

With the double-width rule on all 682 trunk nets (every clock net ahead of the
leaves) and Metal3 to Metal5 derated by 0.15, the router went through 30 congestion
iterations, dropped the rule from one net (GRT-0273) and started another 30, twice,
without converging. Diagnostic runs with congestion allowed on 4_cts.odb located
the rest: 202 edges without the wide rule, all horizontal, where the column gaps
meet the channel between the top and middle rows (x = 1,600 to 1,700 um and 2,300
to 2,500 um, y = 800 to 1,000 um), 1 to 3 tracks short per gcell, on the slices'
read buses.

Two changes went in. The double-width rule now goes only to trunk nets that span
400 um or more (180 nets), since short nets gain little from the lower resistance,
and Metal3 to Metal5 are derated by 0.05 instead of 0.15. A diagnostic run with
both gave no overflow in 1 minute 27 seconds::

    Metal2         1359476        310783           22.86%             0 /  0 /  0
    Metal3         1982821        519507           26.20%             0 /  0 /  0
    Metal4         1613588         68628            4.25%             0 /  0 /  0
    Metal5         1807286        125674            6.95%             0 /  0 /  0
    Total          6763171       1024592           15.15%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Global route setting
     - Overflow
   * - Metal2 0.65, Metal3 0.5, above 0.15, all trunk nets wide (placement estimate)
     - 3,551
   * - Metal2 0.2, above 0.15, all trunk nets wide
     - did not converge in 60 iterations
   * - Metal2 0.2, above 0.15, no wide rule, 10 iterations
     - 202
   * - Metal2 0.2, above 0.05, 180 long trunk nets wide
     - 0

The global route stage of the flow with both changes (flow/global_route.tcl) then
finished with no overflow::

    Metal2         1359476        315608           23.22%             0 /  0 /  0
    Metal3         1982821        521748           26.31%             0 /  0 /  0
    Total          6763171       1031646           15.25%             0 /  0 /  0

With global-route parasitics the slow corner started at -2.58 ns (1,820 failing
endpoints), and the stage's timing repair took 22 minutes (891 cells resized, 529
buffers, 29 hold buffers) to reach::

    final |  31 |  891 |  529 |  0 |  310 |  +0.2% |  -0.587 |  -356.4 |  -14.9 |  173 | u_solver.u_response.g_multiply[2].u_multiply.low[34]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

so 173 endpoints fail by up to 0.59 ns, worst in multiplier 2 of the response
datapath, whose array is formed in one cycle. Hold is met (0.051 ns after repair).
Global-route parasitics read setup about 0.6 ns worse than extraction does on this
kit, so detailed routing was started from this database.
