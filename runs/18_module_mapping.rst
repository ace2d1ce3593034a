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
