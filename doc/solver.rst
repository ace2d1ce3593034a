ERGENE-FRF line solver
======================

The solver reads the 18 entries of one spectral line, forms the H1 coefficients
(or H1 and H2 with one reference) and the coherence of the six responses in
floating point, and sends the line as 16 result words. It works on one line every
16 cycles with three lines in flight: one being read, one in the response
datapath, and one in the output stage. The results are defined in interface.rst
and their accuracy in plan.rst (Solver accuracy). This document gives the
algorithm, the number formats, the schedule and the error analysis behind the
operand widths.

Status
------

frf_solver is written and passes its unit testbench (tests/solver/run.sh) against
the exact results and bounds of the reference model. The built schedule differs
from the plan below in three ways. Each window streams twelve half-responses (n1
in the first cycle of a response, n2 in the second) through one set of six
numerator multipliers and two three-term sums, so the stream uses 12 of every 16
cycles. With one reference the stream runs one response per cycle and each
response divider forms R = 1/P with P = abs(g1)^2 Gyy, which gives
s = Gyy^2 R and Q/Gyy = Q^2 R, so there are seven divisions per line in both modes.
The saturation flag is decided when the coherence numerator is written, by comparing
it with D or G11 in floating point.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - frf_solver
     - Read buffer, window copy, response stream, line values, three result
       buffers and the output stage
   * - frf_fp_mul
     - 18 x 18 mantissa multiply, two stages
   * - frf_fp_sum
     - Sum of N signed terms (N = 3 or 4), three stages: align, add, normalize
   * - frf_fp_div
     - Divider, two quotient bits per cycle, 10 cycles, with one queued start
   * - frf_fp_from_int
     - Signed integer (32 or 66 bits) to floating point, combinational
   * - frf_solver_det
     - Exact determinant D = G11 G22 - abs(G12)^2 from the 32-bit sums, 8 cycles

The unit testbench drives the read interface from a behavioural read engine that
returns the 18 entries in random order, up to two a cycle, the last 11 to 15
cycles after rd_req, and plays the pass protocol. Six passes of 400 lines alternate
two references and one, with res_ready always high, random at 50 % and low 90 % of
the time, and with lines that become ready slowly. Every result word is compared
with model/frf_model.py. The lines cover physical sums, arbitrary sums with
nonnegative powers, D = 0, D < 0, G11 = 0, g1 = 0, Gyy = 0 and Gyy < 0, coherence
at and above 1.0, stale tags (invalid and of another average), full-scale sums near
2^31 with nearly coherent references, tiny sums and all-zero responses. The bench
also checks rd_req against pass_ready_line, read_line after every line, pass_done,
res_last, that a stalled word holds, st_singular, and that every rd_req of a
full-rate pass follows the previous one by exactly 16 cycles. All 2,400 lines pass.
The bench failed on its first run, on a wrong sign of the cross terms.

For power sums below zero, which the lanes cannot produce, the model's coefficient
bounds are negative, so the bench takes their magnitude.

Yosys (read_slang, synth, abc -D 9000 against the slow Liberty) maps frf_solver
to 69,015 cells, 9,084 of them flops. That is far above the 15,000 to 20,000 aimed
at, and the cell estimate below is therefore not met. The largest parts are the
three result buffers with their write ports, the read buffer and window copy, the
delay lines of the stream and the twelve multipliers. No timing analysis of the
solver has been run yet.

Algorithm
---------

We keep the division by D out of the response datapath. With two references the
datapath forms, for each response with g1 = G1y and g2 = G2y, the numerators

    n1 = G22 g1 - G12 g2,     n2 = G11 g2 - conj(G12) g1

and Q = Re(conj(g1) n1 + conj(g2) n2). Then h1 = n1 r, h2 = n2 r and the
coherence is Q (1/Gyy) r, with r = 1/D. Because r is common to all twelve
coefficients and all six coherences of a line, the output stage applies it as
each word is sent. The datapath therefore never waits for D, whose exact
computation and reciprocal take about 20 cycles.

With one reference the same datapath runs with G22 replaced by 1.0 and G12 and
G11 by zero, so n1 = g1 and Q = abs(g1)^2, and r = 1/G11 gives H1 = g1 r and the
coherence Q (1/Gyy) r. H2 = Gyy / conj(g1) is sent as g1 s with s = Gyy / abs(g1)^2
per response.

The singular tests use the integer sums: D > 0 from the exact 66-bit determinant,
G11 > 0, Gyy > 0 and g1 /= 0 from the 32-bit words, so they are exact.

A coherence saturates when Q (1/Gyy) >= D (two references) or >= G11 (one
reference), compared in floating point before r is applied. The word is then sent
as 0x8000_0000 with COH_SAT, and otherwise as the product limited to 0x7FFF_FFFF,
so the flag and the word always agree.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Quantity
     - Width
     - Format
   * - Floating value
     - 29 bits
     - Sign (bit 28), exponent e (bits 27..18, two's complement), mantissa m
       (bits 17..0) with its leading one at bit 17. The value is
       (-1)^s m 2^(e-17). Zero has m = 0.
   * - D
     - 66 bits
     - Exact two's complement
   * - Sum alignment
     - 22 + 3 bits
     - Mantissa with 4 guard bits, plus sign and growth for four terms
   * - Division
     - 20 bits
     - Restoring quotient of the mantissas, truncated to 18
   * - Output mantissa
     - 32 bits
     - Product of two 18-bit mantissas shifted right by at least 5

The exponent covers every intermediate value. Sums are at most 2^31 in magnitude
and at least 1 when nonzero, so D lies in [1, 2^64), r in (2^-64, 1], the
numerators below 2^65, and the smallest nonzero numerator residue after
alignment is above 2^-5.

Each operation truncates, so its relative error is below d = 2^-17. A sum of
terms adds at most 2^-21 of each term's magnitude in alignment and d of the
result in normalization.

Group exponent
--------------

A coefficient word carries x y, where x is a stored numerator (or g1) and y is r
(or s). With x = mx 2^(ex-17) and y = my 2^(ey-17), the product lies in
[2^(ex+ey), 2^(ex+ey+2)). The output stage tracks E, the largest ex + ey of the
nonzero values of a group, and sends EXP = E - 29 and the mantissa
(mx my) >> (E - ex - ey + 5). The largest value of the group then has a mantissa
in [2^29, 2^31), which the specification allows, and no value needs a second
pass. A group of zeros sends EXP = 0. EXP stays within -100 and 36 for all sums
of the range above, so the 8-bit field never saturates.

Schedule
--------

Steps count the cycles of a 16-cycle window from the advance. All stages advance
together when the read of the next line is complete, the datapath has issued its
last response, and a result buffer is free.

.. list-table:: Response window (response k = 0..5, A = 2 + 2k)
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Work
   * - 0
     - Convert G11, G22 and G12. Start the determinant (two references).
   * - k
     - Convert Gyy of response k, start 1/Gyy on divider k (ready at k + 12)
   * - A - 1
     - Convert g1 and g2 of response k
   * - A, A + 1
     - Six products: the real parts of n1, n2 in step A, the imaginary parts in
       step A + 1
   * - A + 5, A + 6
     - n1 and n2 written to the result buffer. Two products g n for Q.
   * - A + 8
     - Four-term sum for Q
   * - A + 11
     - Q times 1/Gyy
   * - A + 13
     - Coherence numerator written
   * - 8 to 20
     - D ready at 8, converted at 9, r ready at about 20 (1/G11 at about 12
       with one reference)

Each line's results are complete about 28 cycles after its window starts, and the
output stage then sends it in 16 cycles. The result buffer of a line is busy from
step 7 of its window until its last word has been fetched, about 44 cycles, so
three result buffers are needed for one line every 16 cycles.

The output stage fetches one word per cycle, multiplies x by y with two
multipliers (real and imaginary halves), shifts the product into the 32-bit
field and pushes the word into a four-entry queue that drives res_valid,
res_data and res_last. A fetch is made only while the queue and the two stages
before it have room, so the queue holds the words while res_ready is low and
nothing is lost.

With one reference, s = Gyy / abs(g1)^2 needs a second division per response
after abs(g1)^2 is known at A + 5. On the divider of its own response it would
delay 1/Gyy of the next line past its use for the first three responses. This
case is open: it needs either six more dividers or a schedule in which 1/Gyy
of the next line starts earlier.

Error analysis
--------------

Let T1 = G22 abs(g1) + abs(G12) abs(g2) and T2 = G11 abs(g2) + abs(G12) abs(g1),
the numerators of the specification's bounds. A real or imaginary part of n1 is
a sum of three products such as G22 g1r - G12r g2r + G12i g2i. Each product
carries two conversions and one truncation (3d), and the sum adds 2^-21 per term
and d of the result. Since abs(G12r g2r) + abs(G12i g2i) <= abs(G12) abs(g2), the
error of each part of n1 is at most 4.2 d T1, and of n2 at most 4.2 d T2.

.. list-table:: Bounds, in units of d = 2^-17 relative to the specification's terms
   :header-rows: 1
   :widths: 24 46 14 16

   * - Result
     - Contributions
     - Total
     - Bound e
   * - h1, h2
     - numerator 4.2, D conversion and division 2, output product 1
     - 7.2 d + u
     - 32 d + 2u
   * - coherence, two references
     - n error times abs(g) (1.42 x 4.2), Q products 2, sum 1.1, 1/Gyy 2,
       two products 2, r 2
     - 15.1 d
     - 32 d
   * - H1
     - conversions 2, division 1, product 1
     - 4 d + u
     - 32 d + 2u
   * - H2
     - abs(g1)^2 4.2, Gyy conversion 1, division 1, g1 conversion and product 2
     - 8.2 d + u
     - 32 d + 2u
   * - coherence, one reference
     - Q 4.2, 1/Gyy 2, r 2, two products 2
     - 10.2 d
     - 32 d

The output truncation to 32 bits adds at most one mantissa LSB u to a coefficient,
and at most 2^-31 to a coherence, inside the 2u and 2^-30 of the bounds. The
worst case, the coherence with two references, keeps a factor of 2.1 of margin.
A 17-bit mantissa would give 30 d against 16 d allowed, which is why the
mantissa is 18 bits.

Cell estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Count
     - Note
   * - 18 x 18 multipliers
     - 11
     - six for the numerators, two for Q, one for Q/Gyy, two in the output stage
   * - Dividers
     - 7
     - six for 1/Gyy, one for r
   * - Sums
     - 3
     - two of three terms, one of four
   * - Converters
     - 6
     - four for g1 and g2, one for Gyy, one of 66 bits for D
   * - Line storage
     - about 4,300 bits
     - read buffer and window copy (17 x 64 each), three result buffers of about
       700 bits

Each unit was synthesized alone with Yosys (synth -booth, abc at 8.5 ns on the slow
Liberty). No timing analysis has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Unit
     - Cells
   * - frf_fp_mul
     - 1,536
   * - frf_fp_sum (three terms)
     - 1,564
   * - frf_fp_div
     - 893
   * - frf_fp_from_int (32 bits)
     - 298
   * - frf_solver_det
     - 3,245

With these figures the solver in this form comes to about 40,000 cells: 16,900 in
multipliers, 6,300 in dividers, 4,800 in sums, 3,200 for the determinant, 1,800 in
converters and about 8,600 for the line storage with a multiplexer per held bit.
That is more than three times the 12,000 planned, so the structure has to change
before the rest is written. The largest savings are the storage (clock gating of
the buffer groups removes the multiplexers), the multipliers (eleven against the
seven that the product count needs) and the determinant, whose 66-bit accumulator
and 32 x 17 multiplier cost as much as two floating-point multipliers.

Verification
------------

tests/solver/solver_units_tb.sv checks frf_solver_det exactly against 66-bit
integer arithmetic (extreme values and 200 random sets) and frf_fp_div against
real division (truncation below one part in 2^17, 203 cases). Both pass under
Verilator 5.046, and the bench fails with a broken restoring step in the divider.
frf_fp_mul, frf_fp_sum and frf_fp_from_int have not been simulated.
