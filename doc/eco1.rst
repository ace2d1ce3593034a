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

The rounding sits in stage S3 of each lane, between the two sum adders and the
product register. The specification keeps 2.5 ns of slack in that stage for it
(Interval counter and pipeline). No stage is added, so a product reaches its bank
slice in the same cycle as before, and the latency from acceptance to the last
accumulator write stays at 15 cycles at two lanes (tests/latency/run.sh on the
changed RTL, bound 17). No flop is added or removed.

.. list-table:: Changes per lane
   :header-rows: 1
   :widths: 34 66

   * - Object
     - Change
   * - prod[47:24] (u_lanes.g_lane[n].u_lane)
     - D is the rounded real sum. The clamp select gains one term, the carry
       of the rounding into bit 31.
   * - prod[23:0]
     - D is the rounded imaginary sum
   * - Round-up term, each sum
     - New: bit 7 and (bit 8 or any of bits 6..0)
   * - Incrementer, each sum
     - New: 24 bits, on bits 31..8 of the adder's output
   * - Sum adders, products, operand select
     - Unchanged

A synthesis of one lane alone (eco/eco1/lane_cells.sh, the flow's Yosys
settings with Booth multipliers and ABC in area mode, typical Liberty) gives these
figures. The timing is the slow corner with ideal clocks and no wires or derate,
so it shows only the added logic depth.

.. list-table:: One lane, synthesized alone
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
   * - Cells
     - 5,559
     - 5,679 (+120)
   * - Flops
     - unchanged
     - unchanged
   * - S3 arrival at the product register (slow, 0.29 ns uncertainty)
     - 5.37 ns
     - 5.85 ns
   * - S3 slack
     - 3.68 ns
     - 3.19 ns

The rounder is about 60 cells for each sum, so about 240 cells at two lanes, or
0.2% of the placed cells. No flop is added, so no clock gate or scan chain
changes.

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
     - Result on the changed RTL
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
   * - ``signoff run signoff/frf.toml --only bench``, with the cases of
       ``model/gen_cases.py --revision eco1``
     - All twelve runs pass (the eleven base cases with rounded results, and
       rounding)

Both testbenches fail on the base RTL (truncation). The lane testbench also fails
on a rounder that goes half up, on a clamp without the rounding carry (on the
loaded registers), with no clamp, and with one more register stage.

The top-level bench was run on the changed RTL with the base revision's cases
(``signoff run signoff/frf.toml --only bench``). Ten of its eleven runs fail, for
example with a coefficient 0.2 away from its expected value in the coherence case,
whose amplitudes are small. Only backpressure passes, because its results stay
within their bounds. The ECO 1 cases tell the two cuts apart in the same way, and the
rounding case fails on the base RTL.
