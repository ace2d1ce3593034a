Run 16: return register a cycle later, hold cells at the SRAM pins
==================================================================

Run 16 ran in a worktree of branch run16. It began with ``make grt NUM_CORES=8``
at commit 62f012a (RTL of d642594) and continued with ``make handoff
NUM_CORES=14`` at b110bb0, which adds only the hand-off SDC writer. It started at
14:57 from an empty build folder and reached global route at 15:57.

Changes against run 15
----------------------

- The return register takes the read register's word a cycle later
  (runs/15_closure.rst), so A_DOUT drives only the read register.
- flow/cts.tcl puts a delay cell (dlygate4sd3_1) in front of each SRAM input pin
  whose hold slack after the tree is under the 0.15 ns margin, wherever that
  pin's setup slack exceeds the cell's 0.7 ns plus 0.3 ns. repair_timing follows.
- The global route's setup repair runs without the rebuffer move.

Clock tree
----------

The balance left the sinks at 1.990 to 2.448 ns on placement estimates. The
pin-level hold step then reported::

    [INFO FLW-0773] 980 delay cells at SRAM input pins, 28 pins left to repair_timing

The setup repair after it ended at +0.001 ns with no violating endpoint. Run 15
had -0.49 ns at this point. The hold repair inserted 3,314 buffers (+1.2% of
area), most of them on scan-input paths in the solver's intake, since the flow
SDC leaves scan_en free. After detailed placement the stage reported setup
-0.06 ns (TNS -0.06 ns) and hold +0.15 ns. The stage took 397 s in its hook.

Global route
------------

Global route again ended with no overflow, at 16.31% usage. Stage times:

- pin access: 368 s
- routing: 81 s
- design repair: 799 s, for 28 slew and 105 capacitance violations
- timing repair: ending at -0.633 ns on 61 endpoints (flow SDC)
- hold repair and antenna repair: 90 s for the antenna hook

The worst endpoint of the setup repair was in solver multiplier 2.

A probe on 5_1_grt.odb (grt_paths.tcl: func SDC, global-route parasitics) reads
setup -0.72 ns (TNS -13.6 ns) and hold +0.04 ns. Run 15 read -1.24 ns and
-63.7 ns. The worst endpoints are A_DIN pins of bank 8 (-0.72 ns on A_DIN[29]),
then solver multiplier 2's low product bits (-0.53 to -0.65 ns), the output
multiplier and one lane product. No return-register path remains among them.

Bank 8's A_DIN[29] path has three parts:

- From its own ``replace_q``, through two buffers, into the carry chain.
- One long net inside the chain, a nand2_2 driving 191 fF (0.67 ns).
- Two delay cells of 0.68 and 0.72 ns, one in the chain and one at the pin.

A second probe (pinhold_grt.tcl) counts the pin-level cells on global-route
parasitics. Of the 980, 68 are on pins with under 0.5 ns of setup slack, and 7
are on pins with negative slack, whose hold slack is 0.15 to 0.37 ns. Ten SRAM
input pins miss setup, nine of them bank 8's A_DIN. These bits need delay on
their short path (the bit's own XOR inputs) and none on the carry chain. A cell
at the pin delays both. The 1.0 ns setup guard, judged on placement estimates,
was too small for them.

Route stage
-----------

``make handoff NUM_CORES=14`` started the route stage at 15:58. The first
detailed route took 3,377 s: 59,931 violations after the first iteration, then
22,991, 20,659, 703, 11, 2 and none. Iterations 4 to 7 took under a minute in
all. In run 14 the same route had its last iterations at bank 1's north-west
corner on one thread; the gap blockages now reach 60 um north of the array, and
this route ended without that tail.

The one antenna round allowed after it found 318 nets over the rule and inserted
606 diodes. Run 14 found 274 and inserted 524 with the global route's ratio
margin at 30%, so the margin of 70% did not make the detailed route's wires any
safer. The detailed route after the diodes began at 14,919 violations and ended
with none about 18 minutes later. The check then still found 36 nets (39 pins)
over the rule. With the round limit at one, those nets were left to the
route-session repair.

The first extraction in the route session (flow/route_repair.tcl) read::

    [INFO FLW-0792] setup -1.5404 ns, hold 0.0523 ns, 24 slew and 21 capacitance pins over
    tns max -26.46

Hold is met at both corners on extracted wires. Run 14 missed it by 0.05 ns at
this point, and by 0.21 ns at sign-off. The repair round then made these edits:

- design repair, on wire-load values for the new nets: 181 buffers on 386 nets
  and 100 cells resized, with margins of 30%;
- setup repair: from -0.982 ns on 75 endpoints, 52 cells sized up and 51 pin
  swaps, ending at +0.054 ns on its estimates.

The worst endpoint at the start of the setup repair was bank 5's A_DIN[23].
bank 4's ``replace_q`` could not be rebuffered (RSZ-0075). In all, 331 instances
were new, resized or moved.

The detailed route of the changed nets went from 15,733 violations to 64 in four
iterations (about 13 minutes). Its fifth iteration then ran on one thread for 61
minutes, at 30% done the whole time, and ended at 44 violations::

    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0267] cpu time = 01:01:55, elapsed time = 01:01:29

The run was stopped at 18:43, early in the sixth iteration, because it would not
have reached sign-off within the session. Run 14's repair route stalled the same
way, and so did run 13's. So the stage's antenna round after the repair, the
second extraction and everything after them did not run. Run 16 has no routed
database and no sign-off run. The reports of the repair route do not show
where the stalled worker was: the router writes its violation report only every
fifth iteration.

What run 16 settles, and what is left
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, at the first extraction after detailed routing
     - Run 14
     - Run 16
   * - Setup, slow (flow SDC)
     - -1.61 ns
     - -1.54 ns
   * - Hold
     - -0.05 ns
     - +0.05 ns
   * - Slew / capacitance pins over
     - 88 / 34
     - 24 / 21
   * - First detailed route
     - 55 min, single-thread tail
     - 56 min, no tail
   * - Antenna nets after the first round
     - 36
     - 36

Settled:

- Hold at the SRAM inputs is met on extracted wires.
- The first detailed route has no single-thread tail.
- Electrical misses fall to a quarter.

Left:

- Setup at the slow corner, led by A_DIN of banks 5 and 8 through their adders.
  Delay cells sit on carry chains there, one of them at a pin.
- The antenna nets left after one round.
- The route-session repair round. Its detailed route stalls on one thread for an
  hour or more, so it is the step to replace. The next setup and electrical
  repair has to be done before detailed routing, or by an ECO small enough to
  route quickly.

The next run keeps the pin-level hold cells only where a pin has 1.5 ns of setup
slack beyond the cell (commit fd2f63d). It is being tried at global route from
run 16's placement (runs/17_pin_guard.rst).

