ECO 1: round-half-even products
===============================

ECO 1 changes how every product lane cuts its exact 33-bit sums to 24 bits. The base
revision keeps bits 31..8 and drops the rest, which is a floor. After the ECO the
lanes still keep bits 31..8, but they round half to even on bit 7 and below. The
pipeline, the bank words, the accumulation and everything that is seen at the
ports other than the product values stay as they are.

Rounding at the cut
-------------------

Each real, imaginary or power sum s is cut as follows. Bits 31..8 are the kept
value. It is incremented when bit 7 is set and either bit 8 or any of bits 6..0 is
set. A sum whose bit 7 is set and bits 6..0 are clear is exactly half way, and it
goes to whichever neighbour is even, so a tie never moves an even kept value.
Rounding works on the two's complement bits, so negative sums follow the same rule
(-0.5 goes to 0 and -1.5 to -2).

.. list-table:: Examples of the cut
   :header-rows: 1

   * - Sum s
     - s / 256
     - Base (floor)
     - ECO 1
   * - 384
     - 1.5
     - 1
     - 2
   * - 640
     - 2.5
     - 2
     - 2
   * - 383
     - 1.496
     - 1
     - 1
   * - 385
     - 1.504
     - 1
     - 2
   * - -128
     - -0.5
     - -1
     - 0
   * - -384
     - -1.5
     - -2
     - -2
   * - -129
     - -0.504
     - -1
     - -1
   * - 2^31
     - 2^23
     - 2^23 - 1 (clamp)
     - 2^23 - 1 (clamp)

A tie with an odd kept value k would need a power ar^2 + ai^2 of 128 (2k + 1),
where 2k + 1 is 3 modulo 4, and no sum of two squares has that form. Ties of a
power therefore always round down.

The clamp
---------

A real sum, or a power, whose rounded value would be 2^23 or more is clamped to
2^23 - 1, as +2^31 is in the base. Rounding can only carry sums from 2^31 - 128 up
to 2^31 - 1 into 2^23, but no pair of operands gives such a sum. The largest
16 x 16 product is 2^30 (both operands at -32768) and the next is 2^30 - 2^15, so
every real sum other than +2^31 is at most 2^31 - 2^15, which rounds to
2^23 - 2^7 exactly. The clamp is therefore still reached only by +2^31, with all
four operand halves at -32768: a cross term whose two channels are both
(-32768, -32768), or the power of such a channel.

Rounding never lowers a value, and the lowest real sum is -2^31 + 2^16, so nothing
overflows downwards. The imaginary sum ar bi - ai br lies within
+-(2^31 - 2^15), so it never needs the clamp and has none, as in the base.

The product registers can hold values that no operands give, for example in an
equivalence check that cuts the design at its registers. For those, the real clamp
acts on every non-negative sum whose rounded value is 2^23 or more, which includes
the carry from 2^31 - 128 and up. A real sum below -2^31 and an imaginary sum out
of range wrap modulo 2^24, as in the base.

What changes in the netlist
---------------------------

The rounding sits in stage S3 of each lane, in the two sum adders and between them
and the product register. The specification keeps 2.5 ns of slack in that stage for
it (Interval counter and pipeline). No stage is added, so a product reaches its bank
slice in the same cycle as before, and the latency from acceptance to the last
accumulator write stays at 15 cycles at two lanes (tests/latency/run.sh on the
changed RTL, bound 17). The RTL adds or removes no flop.

Rounding half to even is the same as adding a half (128) and then clearing bit 8
of the result when its bits 7..0 are all zero, which happens only on an exact tie.
For example, 640 + 128 = 768 keeps 3 with a zero low byte, so bit 8 is cleared and
the product is 2, while 384 + 128 = 512 keeps 2 as it is. Each sum adder therefore
takes the half as a third operand, which a carry-save step in front of the adder
folds into its two inputs. The imaginary adder takes 129, the half and the one
that completes the two's complement of the subtracted product. Behind the adders
there is only the tie test on the low byte and the clamp, as in the base. The real
adder is 34 bits wide and the clamp reads its top three bits (a sum plus a half of
2^31 or more), so that product registers loaded with values that no operands give
clamp exactly as with the exact 33-bit sum.

.. list-table:: Changes per lane
   :header-rows: 1
   :widths: 34 66

   * - Object
     - Change
   * - prod[47:24] (u_lanes.g_lane[n].u_lane)
     - D is the rounded real sum. The clamp select reads bits 33..31 of the real
       sum plus a half.
   * - prod[23:0]
     - D is the rounded imaginary sum
   * - Sum adders
     - Each adds the half through a carry-save step in front of it. The real one
       is 34 bits wide.
   * - Tie term, each sum
     - New: bits 7..0 of the adder's output all zero, which clears bit 8
   * - Products, operand select
     - Unchanged

The first form of the patch kept the sum adders and incremented bits 31..8 of
their outputs behind them. In the synthesized netlist that incrementer lies behind
the adder's carry chain on the worst S3 path. The present form was proved to give
the same product as that form for every value of the product registers (see
Verification), and its worst S3 path is about as deep as the base's. A
carry-select form, which added a second adder for the sum plus 256 and let the
round bit pick one of the two sums, was also synthesized. Its worst S3 path
arrived at 6.11 ns in lane 0, with 835 cells in S3, so it was not taken.

The figures below come from ``make synth`` (base) and ``make eco1-netlist`` on the
RTL of 7bb9b90, before the line-rate change of 60a48f8, read by
eco/eco1/lane_timing.tcl in a plain openroad session. It uses the slow corner
Liberty, a 9.537 ns ideal clock, no wires and no uncertainty, and removes ABC's
buffers as the floorplan stage does. The incrementer form is the patch of commit
f3f45a8.

.. list-table:: S3 from the product registers to prod, synthesized netlist
   :header-rows: 1

   * - Figure
     - Base
     - Incrementer form
     - ECO 1
   * - Worst arrival, lane 0 and lane 1
     - 5.24 and 5.31 ns
     - 7.02 and 6.82 ns
     - 5.44 and 5.05 ns
   * - Cells on that path, lane 0 and lane 1
     - 36 and 35
     - 53 and 51
     - 38 and 36
   * - Cells in S3, lane 0
     - 388
     - 524
     - 557
   * - Cells in the netlist, without ABC's buffers
     - 95,551
     - 95,782
     - 95,994 (+443)
   * - Worst arrival with ABC's buffers, lane 0
     - 8.21 ns
     - 10.67 ns
     - 8.05 ns

ABC maps in area mode and relaxes every cone to the depth of the design's deepest
one, so the S3 figures move by a few tenths of a nanosecond between netlists with
the same lane RTL. The ECO 2 netlist, built on this patch, reads 5.11 ns in both
lanes.

A synthesis of one lane alone (eco/eco1/lane_cells.sh, the flow's Yosys settings
with Booth multipliers and ABC in area mode, typical Liberty) gives these figures.
The timing is the slow corner with ideal clocks and no wires or derate. Alone, the
multipliers set ABC's depth (S2 arrives at 6.19 ns in the base), and S3 is relaxed
towards it, so this arrival says little about the rounder's depth.

.. list-table:: One lane, synthesized alone
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - Cells
     - 5,559
     - 5,646 (+87)
   * - Flops
     - unchanged
     - unchanged
   * - S3 arrival at the product register (slow, 0.29 ns uncertainty)
     - 5.35 ns
     - 5.77 ns
   * - S3 slack
     - 3.68 ns
     - 3.27 ns

In the netlists of 7bb9b90 the ECO adds 443 cells at two lanes. On run 31's base
database the delivered revision's patch added 1,149 cells and removed 682, and
0.507% of the base's placed cells were moved or removed against the 1% limit (run
32, README Status). The ECO's synthesis keeps u_input.pass_ready_line[9], which the
base's synthesis found constant, and bit 11 of u_solver.u_output.store_max2[0]
where the base keeps the equal bit 10 (signoff/frf_eco1.toml). The patch therefore
adds those two flops and removes bit 10, each on a clk leaf of the existing tree,
and run 32's scan shift passes through all eight chains (seven of 1,941 to 1,943
flops and one of 95).

Verification
------------

The change ships as patches in eco/eco1: rtl.patch for the lane,
unit_tests.patch for the lane testbench and the banks testbench, and tests.patch,
which points the top-level bench at the revision's own cases and adds the rounding
run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on the changed RTL over 7bb9b90
   * - tests/lane/run.sh
     - Passes at two, three and four lanes, three seeds each. Every slot of every
       lane is compared in each cycle with an exact integer rounding of the
       operands' sums, about 1.1 million parts a run. A run at two lanes meets
       about 17,000 even ties, 8,500 odd ties, 8,500 negative ties, 8,300 sums
       one above and 6,800 one below the half, 12,600 full-scale operand sets
       and 2,900 clamps, all at +2^31. It then loads the product registers
       directly with 4,008 sets of values, 268 of them rounding into 2^31.
   * - tests/banks/run.sh
     - Passes at two, three and four lanes with its reference cut changed to
       round half to even
   * - tests/latency/run.sh
     - 15 cycles, as in the base
   * - ``make eco1-netlist``, then ``signoff run signoff/frf_eco1.toml --only
       lock,design,bench`` (cases of ``model/gen_cases.py --revision eco1``)
     - Design and bench pass, with all twelve runs (the eleven base cases with
       rounded results, and rounding)
   * - eco/eco1/lane_equiv.sh
     - The lane is equivalent to the incrementer form at lanes 0 and 1 (Yosys
       equiv_make, equiv_simple and equiv_induct), both as written and with the
       four product registers cut into free inputs

The equivalence check fails on a form without the tie test, which rounds half up.
A clamp that reads a 33-bit sum passes it as written but fails it with free
product registers, because it differs only for sums that no operands give.

Both testbenches fail on the base RTL (truncation). The lane testbench also fails
on a rounder that goes half up, on a clamp without the rounding carry (on the
loaded registers), with no clamp, and with one more register stage.

The top-level bench was run on the changed RTL with the base revision's cases
(``signoff run signoff/frf.toml --only bench``). Ten of its eleven runs fail, for
example with a coefficient 0.2 away from its expected value in the coherence case,
whose amplitudes are small. Only backpressure passes, because its results stay
within their bounds. The ECO 1 cases tell the two cuts apart in the same way, and the
rounding case fails on the base RTL.

In the ECO 1 copy of commit 3d6b169, tests/lane/run.sh passes at two, three and
four lanes with three seeds each (doc/verification.rst, Runs in the ECO copies).
The other sign-off checks on the ECO (the bench's twelve runs, coverage, mutants,
gate-level simulation, equivalence and the physical checks) are those of its whole
sign-off run on the layout (signoff/frf_eco1.toml), which passed in run 32
(runs/32_eco_rebuild.rst).
