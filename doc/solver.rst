ERGENE-FRF line solver
======================

The solver reads the 18 entries of one spectral line, forms the H1 coefficients
(or H1 and H2 with one reference) and the coherence of the six responses in
floating point, and sends the line as 16 result words. It works on one line every
16 cycles with three lines in flight: one being read, one in the response
datapath, and one in the output stage. The results are defined in interface.rst
and their accuracy in plan.rst (Solver accuracy).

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

With one reference the datapath forms Q = abs(g1)^2 and Gyy^2 for each response,
then P = Q Gyy and Q^2, and divides R = 1/P. This gives s = Gyy^2 R = Gyy / Q and
Q^2 R = Q / Gyy, so each response needs one division, as with two references.
The output stage sends H1 = g1 r with r = 1/G11, H2 = g1 s and the coherence
(Q^2 R) r.

The singular tests use the integer sums: D > 0 from the exact 66-bit determinant,
G11 > 0, Gyy > 0 and g1 /= 0 from the 32-bit words, so they are exact.

A coherence saturates when its numerator before r (Q / Gyy) is at or above D (two
references) or G11 (one reference), compared in floating point when the numerator
is written. The word is then sent as 0x8000_0000 with COH_SAT, and otherwise as
the product limited to 0x7FFF_FFFF, so the flag and the word always agree.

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
   * - Product
     - 18 x 18
     - Partial products below bit 12 left out, result truncated to 18 bits
   * - Division
     - 20 bits
     - Restoring quotient of the mantissas, truncated to 18
   * - Output mantissa
     - 32 bits
     - Exact product of two 18-bit mantissas, shifted right into the word

The exponent covers every intermediate value. Sums are at most 2^31 in magnitude
and at least 1 when nonzero, so D lies in [1, 2^64), r in (2^-64, 1], the
numerators below 2^65, and the smallest nonzero numerator residue after
alignment is above 2^-5.

Each conversion, sum normalization and division truncates, so its relative error
is below d = 2^-17. A sum of terms adds at most 2^-21 of each term's magnitude in
alignment. The floating-point multiplier leaves out the 78 partial-product bits
in columns 0 to 11, whose sum is at most 11 x 2^12 + 1, below 0.35 of the
result's last bit (2^17 or 2^18 of the full product). A product is therefore low
by less than 1.35 d. This saves about 400 cells in each of the ten multipliers and
shortens the array by a few adder levels.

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

The largest exponent of each group is kept as a running maximum while the buffer
fills. For the H2 group the stored g1 of the response is looked up one cycle
before s is written, so that the buffer read and the maximum compare fall in
different cycles.

Schedule
--------

Steps count the cycles of a 16-cycle window from the advance. All stages advance
together when the read of the next line is complete and a result buffer is free.
The read buffer takes the read returns of the next line while the window copy
holds the current line for the datapath.

With two references the window issues twelve half-responses, n1 of response k at
step 2k + 1 and n2 at step 2k + 2, through one set of six numerator multipliers
and two three-term sums. The stages below count from the issue of a
half-response.

.. list-table:: Two references
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - 0
     - Convert g1 (or g2) and, for n1, Gyy. G12 and G22 are converted at step 0 and
       G11 at step 2.
   * - 2
     - Six numerator products. For n1, 1/Gyy starts on divider k.
   * - 4 to 6
     - Two three-term sums, real and imaginary part
   * - 7
     - n1 or n2 written to the result buffer. Two products conj(g) n for Q.
   * - 9 to 11
     - Four-term sum of both halves' products (n2 only)
   * - 12
     - Q times 1/Gyy
   * - 14
     - Coherence numerator written, saturation decided

With one reference response k is issued at step k. g1 is written at stage 3, Q and
Gyy^2 come out of the sums at stage 7, P and Q^2 at stage 9, where 1/P starts on
divider k. s and Q^2 R are written at stage 22, after 13 and 11 stages in delay
lines. The line values take the same path in both modes: the determinant starts
at step 0 and is converted at step 8 (G11 with one reference), r = 1/D (or 1/G11)
starts at step 9 and is written at step 20, and the line is complete at step 28.

The output stage fetches one word per cycle, multiplies x by y with two
multipliers (real and imaginary halves), shifts the product into the 32-bit
field and registers the word for res_data. A fetch is made only while the output
register is empty or taken, so a stalled word holds and nothing is lost. The
result buffer of a line is busy from its window's advance until its last word has
been fetched, about 44 cycles, so three result buffers are needed for one line
every 16 cycles.

Each of the seven dividers takes two quotient bits per cycle and finishes in 10
cycles. Divider k gets one start per window, at stage 2 of n1 of response k or at
stage 9 of response k with one reference. After a change from one reference to two
the new start falls on the last cycle of the old division at the earliest, which
the divider accepts, so the dividers need no start queue.

Error analysis
--------------

Let T1 = G22 abs(g1) + abs(G12) abs(g2) and T2 = G11 abs(g2) + abs(G12) abs(g1),
the numerators of the specification's bounds. A real or imaginary part of n1 is
a sum of three products such as G22 g1r - G12r g2r + G12i g2i. Each product
carries two conversions and one product (3.35 d), and the sum adds 2^-21 per term
and d of the result. Since abs(G12r g2r) + abs(G12i g2i) <= abs(G12) abs(g2), the
error of each part of n1 is at most 4.6 d T1, and of n2 at most 4.6 d T2. With one
reference Q = abs(g1)^2 is a sum of two squares, and its error is 4.6 d Q.

.. list-table:: Bounds, in units of d = 2^-17 relative to the specification's terms
   :header-rows: 1
   :widths: 24 46 14 16

   * - Result
     - Contributions
     - Total
     - Bound e
   * - h1, h2
     - numerator 4.6, D conversion and division 2, output product 1
     - 7.6 d + u
     - 32 d + 2u
   * - coherence, two references
     - n error times abs(g) (1.42 x 4.6), Q products 2.4, sum 1.1, 1/Gyy 2,
       product with 1/Gyy and output product 2.4, r 2
     - 16.4 d
     - 32 d
   * - H1
     - g1 conversion 1, G11 conversion and division 2, output product 1
     - 4 d + u
     - 32 d + 2u
   * - H2
     - Gyy^2 (conversions 2, product 1.4, sum 1.1), Q 4.6, P (Gyy 1, product
       1.4), division 1, s product 1.4, g1 conversion and output 2
     - 15.9 d + u
     - 32 d + 2u
   * - coherence, one reference
     - Q^2 (2 x 4.6, product 1.4), R (Q 4.6, Gyy 1, product 1.4, division 1),
       product 1.4, r 2, output product 1
     - 23.0 d
     - 32 d

The output truncation to 32 bits adds at most one mantissa LSB u to a coefficient,
and at most 2^-31 to a coherence, inside the 2u and 2^-30 of the bounds. The
terms are added without the cancellation that truncation in one direction gives,
so the totals are upper bounds. The tightest case is the coherence with one
reference, with a factor of 1.39 of margin. A 17-bit mantissa would double every
total, which is why the mantissa is 18 bits.

Integration
-----------

st_singular counts on the solver clock, which the top gates with pass_active or
sol_busy. clear_counts is a one-cycle pulse from the ungated control and comes when
RUN is set, normally while the solver is idle, so the counter would miss it. The
solver clock enable must therefore also include clear_counts. The clock gate
samples its enable while clk is low, so the edge that ends the clear_counts cycle
reaches the solver.

Size and timing
---------------

The solver is synthesized alone by build/solver/synth/run.sh (read_slang, synth
-flatten, abc -D 9000 against the slow Liberty). The steps so far, each checked
with the unit testbench, are:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Design
     - Cells
     - Flops
   * - Dividers with start queue
     - 69,015
     - 9,084
   * - Start queue removed from the dividers
     - 68,591
     - 8,877
   * - Multipliers without the low partial products
     - 64,316
     - 8,877
   * - H2 and saturation candidates from one buffer only
     - 63,875
     - 8,877
   * - Stored g1 of the H2 candidate looked up a cycle early
     - 63,630
     - 8,887

The flops are mostly storage: 2,034 in the numerator slots of the three result
buffers, 522 in their coherence slots, 2,176 in the read buffer and window copy,
and about 1,190 in the delay lines of the stream. The solver is still about twice
the size that fits the block's total. The next steps are a schedule that frees a
result buffer (the output fetch can start at step 21 with two references), fewer
and shared multipliers, and reading late operands from the intake instead of
carrying them in delay lines.

OpenSTA and OpenROAD were run on the synthesized netlist at the slow corner with
the 9.5367 ns clock, 0.29 ns uncertainty and a 5 % late derate, after repair_design
had buffered the high-fanout nets (build/solver/synth/sta_buffered.tcl). Without
placement the buffering is incomplete, so the figures show where logic is deep
rather than the final slack. Before the last step the worst path ran from a
buffer select through the stored g1, the exponent sum and the group-maximum
compare, about 9.8 ns of logic after a 161-load net. After it the worst path
arrives at 21.5 ns, of which 15.6 ns are two select nets with 612 and 71 loads
that repair_design left unbuffered, and about 5.9 ns are logic. Paths with less
fanout and deeper logic have not been separated out, so the 7 ns logic budget is
not yet shown to hold.

Verification
------------

tests/solver/run.sh builds and runs two benches under Verilator 5.046. The unit
bench frf_solver_tb drives the read interface from a behavioural read engine that
returns the 18 entries in random order, up to two a cycle, the last 11 to 15
cycles after rd_req, and plays the pass protocol. Six passes of 400 lines
alternate two references and one, with res_ready always high, random at 50 % and
low 90 % of the time, and with lines that become ready slowly. Every result word
is compared with model/frf_model.py. The lines cover physical sums, arbitrary sums
with nonnegative powers, D = 0, D < 0, G11 = 0, g1 = 0, Gyy = 0 and Gyy < 0,
coherence at and above 1.0, stale tags (invalid and of another average),
full-scale sums near 2^31 with nearly coherent references, tiny sums and all-zero
responses. The bench also checks rd_req against pass_ready_line, read_line after
every line, pass_done, res_last, that a stalled word holds, st_singular, and that
every rd_req of a full-rate pass follows the previous one by exactly 16 cycles.
All 2,400 lines pass.

For power sums below zero, which the lanes cannot produce, the model's coefficient
bounds are negative, so the bench takes their magnitude.

solver_units_tb checks frf_solver_det exactly against 66-bit integer arithmetic
(extreme values and 200 random sets), frf_fp_div against real division
(truncation below one part in 2^17, 203 cases) and frf_fp_mul against the real
product (low by less than 1.35 of the last bit, with the sign, 2,003 cases). The
multiplier check fails when three more partial-product columns are left out.
frf_fp_sum and frf_fp_from_int are checked only through the unit bench. The
clear_counts case with the solver clock stopped is not simulated, because the
bench has no clock gate.
