Run 18: the bank slices mapped on their own in synthesis
========================================================

Run 18 is ``make signoff NUM_CORES=12`` from an empty build folder, in a
worktree of branch run18 at commit 1f07151. It is the first run with
flow/synth.tcl. A first start at f6d9cb5, which mapped every module on its
own, was stopped in its clock tree stage once the size check had read its
netlist (below).

Why the logic was slow
----------------------

Run 17's worst path at global route went from bank 8's ``replace_q`` through 45
gates to its SRAM's A_DIN[62] (8.8 ns of logic at the slow corner), with three
hold delay cells inside the carry chain, and the next worst through a similar
chain in solver multiplier 2. A 32-bit adder from Yosys's Kogge-Stone map needs
about ten gates. To see where the depth came from, run 17's synthesized
netlist was timed alone: fanout repaired with ``repair_design`` at zero wire
load, ideal clocks, func SDC, slow corner (probe script syn_rd.tcl, outside the
repository). It read a worst slack of -3.49 ns and a TNS of -2,091 ns. Every
module had endpoints 1.2 to 3.5 ns short, among them 1,456 of the solver
intake's 1,496 and bank 2's A_DIN[30] with 13.53 ns of arrival, so the depth was
made in synthesis and the flow's repair had to win it back.

The flow's ABC script (abc_area.script: strash, dch, map) maps without a delay
target. ABC's ``map`` then takes the arrival of the deepest cone as the
required time of every output of the module, and its area recovery relaxes
every other cone up to that depth. The whole design is one module after
flattening, so a deep cone in the solver set the depth of every adder. A delay
target does not help: with ``map -D 4500``, ``-D 5000`` or ``-D 6000`` (typical
corner, whose Liberty ABC reads) the netlist came out identical to the one
without, because ABC drops a target that the deepest cone cannot meet
("Cannot meet the target required times. Continue anyway.", seen on a small
test design).

Module by module
----------------

flow/synth.tcl runs the flow's own synthesis script with two additions: the
modules named in FRF_SYNTH_KEEP keep their hierarchy through the coarse and
fine steps, so that ABC maps each of them against its own deepest cone, and
the netlist is flattened right after ABC, so that registers keep the names of
a flat synthesis. Four choices were synthesized and timed with the same probe.
Logic cells are counted as the sign-off size check counts them, buffers and
ties aside; the check allows 96,000.

.. list-table::
   :header-rows: 1

   * - Modules mapped on their own
     - Logic cells
     - Flops
     - Worst slack (zero wire, slow)
     - Worst A_DIN slack
   * - none (run 17)
     - 93,952
     - 13,686
     - -3.49 ns
     - -3.49 ns
   * - bank slices (run 18)
     - 95,542
     - 13,696
     - -2.40 ns (lane products)
     - +5.95 ns
   * - slices and the nine solver multipliers
     - 97,223
     - 13,891
     - -2.59 ns (solver response)
     - +5.84 ns
   * - slices, multipliers and lanes
     - 98,925
     - 13,892
     - -2.16 ns
     - not read
   * - every module (first start, f6d9cb5)
     - 104,710
     - 13,989
     - +0.93 ns
     - +5.81 ns

Every module on its own met timing at zero wire, but the sign-off size check
read 104,710 logic cells on the first start's netlist and failed it. Flat
synthesis merges equal registers across modules (run 15 found the ``replace_q``
of banks 0 and 1 merged into one flop), and constants no longer cross a kept
module's boundary, so each kept module costs cells. With the bank slices alone
the netlist stays under the limit, 458 cells short of it, and the A_DIN paths,
which had the hold delay cells inside their carry chains, gain 9 ns. The
other paths keep the depth of flat mapping, which the flow's repair brought to
-0.65 ns at run 17's global route. A ``map -D 4000`` or ``-D 4500`` with the
multipliers kept also left the netlist unchanged.

At the floorplan, cells and macros fill 46.83% of the held core (scripts/
check_floorplan.tcl; 47.92% with every module kept, 46.69% in run 17). The
floorplan check allows a held core up to 1 point over the 46% target, checks
the core against FRF_CORE_SIZE, and says why. Its new core item was seen to
fail on a setting of 3300 x 2538 um.

The run, up to the route stage
------------------------------

Stage times at 12 threads, with a second job of up to 8 threads on the machine
from the detailed route on:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 4 min (20:42 to 20:46)
     - 95,542 logic cells (size check counting), 13,696 flops
   * - floorplan
     - 1 min
     - 46.83% of the held core, 13,689 scan flops
   * - placement
     - 24 min, of which global placement 18
     - 48.08% placed; floorplan check 57 of 57; ``signoff run --early`` on
       3_place.odb: SIGNOFF PARTIAL, 4 passed
   * - clock tree
     - 8 min
     - 1,061 delay cells at SRAM input pins (13 pins left to repair); setup
       repair from -1.679 ns to -0.00 ns, 3,079 hold buffers; setup -0.00 ns,
       hold +0.15 ns (flow SDC)
   * - global route
     - 18 min (run 16: 36)
     - no overflow (Metal2 24%, Metal3 27%); setup repair on 1,548 endpoints
       from -0.536 ns to -0.491 ns (flow SDC, solver multiplier 2's low[33], 56
       endpoints, 6.9 ns in all), 846 cells resized, 124 hold buffers; antenna
       repair with a 70% ratio margin from 463 nets to none (266 diodes)
   * - first detailed route
     - 94 min (21:44 to 23:18)
     - 61,186 violations after the first iteration, 831 after the fourth, none
       after the eighth
   * - antenna round
     - from 23:24; one thread from about 00:02
     - 290 nets over the ratio on the routed wires, 580 diodes; 15,762
       violations after the first iteration, 99 after the fourth, then the
       guide-tile iteration on one worker thread

The probe used for run 17 (grt_paths.tcl), on run 18's 5_1_grt.odb with the
func SDC and global-route parasitics, reads setup -0.73 ns, TNS -26.1 ns and
hold +0.13 ns at both corners (run 17: -0.65 ns, -12.8 ns, +0.03 ns). No SRAM A_DIN pin misses setup (probe
grt18b.tcl); the worst is bank 4's A_DIN[30] at +0.04 ns, where the
``replace_q`` fanout tree uses buf_2 cells on 170 to 190 fF (1.3 ns) and
three hold delay cells sit inside the carry chain (2.1 ns), as in run 17. Hold
at the A_DIN pins is +0.35 ns at slow and +0.15 ns at fast. The worst are the solver intake's ``upper[1]`` registers, fed from
``held_data[34]`` through the integer-to-float conversion, where a nand3_1
drives 100 fF at a slew of 1.37 ns (1.12 ns of delay) into a buffer tree: a
sizing miss that the global route's repair left, not logic depth.

The antenna repair at global route, with its 70% margin, ends with no net
over the ratio on the global-route guides, and the detailed route's wires
still break it on 290 nets. The guides' layer assignment does not predict the
detailed router's wires closely enough for the margin to cover them.

The antenna round's detailed route
----------------------------------

The detailed route of the antenna round came down from 15,762 violations to 99
in four iterations (00:02), and then ran its guide-tile iteration on a single
worker thread of the 12 (48 minutes of that thread's time by 00:33, the
process's resident memory at 12.9 GB). The first detailed route's report at its
fifth iteration places its last violations in the top channel above bank 4,
between x = 1,944 and 2,408 um at y = 824 to 920 um, on bank 4's
``return_data`` nets, ``vec_replace`` and repair nets, in the channel that
holds bank 4's slice. This is the fourth run (13, 14, 16, 18) whose detailed
route after a change to a routed design ends on one thread near the SRAM pins.
Where the 580 diodes went was not read.

Not done in this run record: the route stage's repair round, the extraction,
the final stage, the hand-off views and the sign-off run. The run was still in
the antenna round's detailed route when this record was committed.
