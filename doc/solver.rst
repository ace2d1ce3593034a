ERGENE-FRF line solver
======================

The solver reads the 18 entries of one spectral line, forms the H1 coefficients
(or H1 and H2 with one reference) and the coherence of the six responses in
floating point, and sends the line as 16 result words. It takes one line every 16
cycles. The results are defined in interface.rst and their accuracy in plan.rst
(Solver accuracy).

The solver is split into five modules:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - frf_solver
     - Window control, read requests, pass progress and the two line slots
   * - frf_solver_intake
     - Two buffers of converted read returns, tag check
   * - frf_solver_reference
     - Exact determinant, reference value, singular test and r = 1/D or 1/G11
   * - frf_solver_response
     - Nine multipliers, three sum units, six dividers and the park
   * - frf_solver_output
     - Three result stores and the output stage

Algorithm
---------

With two references the datapath forms, for each response with g1 = G1y and
g2 = G2y, the numerators

    n1 = G22 g1 - G12 g2,     n2 = G11 g2 - conj(G12) g1

and Q = Re(conj(g1) n1 + conj(g2) n2). Then h1 = n1 r, h2 = n2 r and the coherence
is (Q/Gyy) r with r = 1/D. The datapath writes n1, n2 and Q/Gyy to the result
store, and the output stage multiplies each of them by r as the word is sent.

Scaling by r cannot come earlier. The read engine may return C0 and P0 last, in
cycle 14 of the intake window (see Schedule), and D, its conversion and the
division then take another 28 cycles. The responses could then start only in the second window after the
intake, so the intake would need a third buffer, and the line would still occupy a
result store for more than 32 cycles. Starting the numerators at once and applying r at the output costs two
18 x 18 mantissa multipliers instead.

With one reference the datapath forms Q = abs(g1)^2, P = Q Gyy, Q^2 and Gyy^2 for
each response, divides R = 1/P and then forms s = Gyy^2 R = Gyy / Q and
Q^2 R = Q / Gyy. The output stage sends H1 = g1 r, H2 = g1 s and the coherence
(Q^2 R) r with r = 1/G11. Each response needs one division, as with two
references.

The singular tests use the integer sums: D > 0 from the exact 66-bit determinant,
G11 > 0, Gyy > 0 and g1 /= 0 from the 32-bit words, so they are exact. The intake
takes the Gyy and g1 flags from the raw words as they arrive.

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
   * - Intake value
     - 24 bits
     - Sign (bit 23), exponent (bits 22..18, the position of the leading one of the
       32-bit magnitude), mantissa m (bits 17..0) with its leading one at bit 17.
       Zero has m = 0.
   * - Floating value
     - 29 bits
     - Sign (bit 28), exponent e (bits 27..18, two's complement), mantissa m
       (bits 17..0) with its leading one at bit 17. The value is
       (-1)^s m 2^(e-17). Zero has m = 0.
   * - D
     - 66 bits
     - Exact two's complement, from a 32 x 17 product formed over three cycles
       (six 32 x 3 partial products, three pair sums, the sum)
   * - Sum alignment
     - 22 + 3 bits
     - Mantissa with 4 guard bits, plus sign and growth for four terms
   * - Product
     - 18 x 18
     - Partial products below bit 12 left out, two half arrays of nine rows added
       in the next cycle, result truncated to 18 bits
   * - Division
     - 20 bits
     - Restoring quotient of the mantissas, two bits per cycle, truncated to 18
   * - Output mantissa
     - 32 bits
     - Exact product of two 18-bit mantissas, shifted right into the word

An intake value widens to a floating value by zero-extending its exponent. The
exponent covers every intermediate value. Sums are at most 2^31 in magnitude and at
least 1 when nonzero, so D lies in [1, 2^64), r in (2^-64, 1], the numerators below
2^65, and the smallest nonzero numerator residue after alignment is above 2^-5.

Schedule
--------

Each read return is registered at the solver's edge and converted to the intake
format in the next cycle, so the return bus from the slices and the conversion
(a leading-one search and a shift) each get a cycle. A buffer entry is therefore
written two edges after its return leaves the slice's return register. The raw C0 and P0
words, the tag and the flags that the header needs at the window's advance (Gyy at
or below zero, g1 equal to zero) are taken directly from the return bus.
The only intake read that can meet a write in the same cycle is that of g1 of the
first response by a line with one reference, which is made in the cycle of the
advance. The intake forwards the converted g1 to port A in that case.

The windows of 16 cycles advance together when the read of the next line is
complete and the next result store is free. The solver requests a line in cycle 14
(counted from 0) of the window before the one in which it is received, a cycle
ahead of the advance, as soon as the read in progress is known to end by the next
cycle (rd_done, or rd_done_next from the banks) and the next result store is free.
A read takes at most 16 cycles (plan.rst, Banks), so its last return comes by cycle
14 of the intake window, the cycle in which the advance is decided. In each window
the intake fills one buffer with the returns of the next line, and the line in the
other buffer starts in the datapath. A line in the datapath has a slot, and its age
counts the cycles since its window started. Every step of a line is fixed by its age, so a line
finishes on time when a later window is delayed by backpressure. Two slots are
enough because the last step of a line is at age 30 and windows start at least 16
cycles apart.

Operands are read in place from the intake. Each intake port has an address
register, decoded from the slot context of the next cycle for the age after it, and
a port register behind the multiplexer. Decode and multiplexer therefore get a
cycle each. A line allocated in the next cycle cannot be decoded yet, so port A
points at the first response of the buffer being filled whenever no line claims
it, which is what a line with one reference reads at age 0. With two buffers, the
line after next fills the buffer that a line is still reading. Its request goes out
at age 14 of that line at the earliest, and the slices' read engine returns the
first word four cycles after the request, at age 18. A line with two references
reads its buffer for the last time when port B takes g2 of response 4, loaded at
the end of age 16, and g1 and g2 of response 5 come from the copy that port A kept
at age 12. The first write of the line after next comes at the end of age 19 at the
earliest (a return at age 18, registered and then converted).

A product is said to start at the age at which its operands are selected. The
multiplier registers the selected operands, forms two half arrays in its second
cycle and adds and normalizes them in its third, so the product is ready three
cycles after it starts. A sum takes four cycles (largest exponent, align, add,
normalize).

.. list-table:: Two references, response k (k = 0 to 5)
   :header-rows: 1
   :widths: 16 84

   * - Age
     - Work
   * - 2k+1
     - Six products of n1 (G22 g1, G12 g2)
   * - 2k+2
     - Six products of n2 (G11 g2, conj(G12) g1)
   * - 2k+4, 2k+5
     - Products into the two three-term sums. 1/Gyy starts on divider k at 2k+5.
   * - 2k+8
     - n1 out of the sums, into the store write register. g1 n1 products start.
   * - 2k+9
     - n2 out of the sums and into the write register, g2 n2 products start
   * - 2k+12
     - Four products into the four-term sum
   * - 2k+16
     - Q out, Q (1/Gyy) starts (1/Gyy is ready at the same cycle)
   * - 2k+19
     - Q/Gyy into the write register with its saturation test

.. list-table:: One reference, response k (k = 0 to 5)
   :header-rows: 1
   :widths: 16 84

   * - Age
     - Work
   * - k
     - g1r^2 and g1i^2
   * - k+3
     - Both into a sum
   * - k+7
     - Q out. P = Q Gyy, Q^2 and Gyy^2 start. g1 into the write register.
   * - k+9
     - R = 1/P starts on divider k, with P taken before the multiplier's output
       register
   * - k+10
     - Q^2 and Gyy^2 wait in the park, entry k
   * - k+20
     - R ready. Gyy^2 R starts on multiplier 8, Q^2 R on multiplier 6 for k = 0 to
       3 and on multiplier 8 at ages 26 and 27 for k = 4 and 5.
   * - k+23
     - s into the write register (Q^2 R at k+23, or 29 and 30)

The line values take the same path in both modes. The determinant (or G11) starts at
age 0 and is ready at 15. The singular test and the value are registered at 16, the
floating-point value at 17, and r = 1/D (or 1/G11) is ready at 28. The coherence
saturation test reads the value from the store at age 19 at the earliest, and the
output reads r after age 31. The value is
converted without taking its magnitude, because a line whose D (or G11) is not
positive is singular and its results are zeroed. Every result passes through a write
register before it reaches the store. The store is marked complete at age 29,
although the last coherences of a line with one reference enter the write register
at ages 29 and 30. This is safe because the output sends the words in order. The
header, which carries the COH_SAT flags, is formatted five cycles after the store
is marked complete, and the store has the last coherence two cycles before that.
Every numerator and g1 write, which set the group exponents, is in the store by
age 21.

A line uses each multiplier, sum, divider, intake port and store write port in a
fixed set of ages, and the next line uses the same set shifted by at least 16. The
steps are placed so that the two sets never meet, also when a line with one
reference follows a line with two references or the other way round. For the
dividers the tightest case is a change from one reference to two: divider 0 ends
its division with one reference at age 19 and starts again at age 21 (age 5 of the
next line). Multipliers 6 and 7 are free for the Q^2 R products of a line with one
reference only up to age 23, because the next line with two references starts its
Q products there. This is why R = 1/P takes P a cycle early and why the last two
Q^2 R products go to multiplier 8. The n2 writes of a line with two references
meet the s writes of a line with one reference, so the store has separate write
paths for the two.

The output stage fetches one word per cycle from the oldest complete store into
registers, computes the shifts in the next cycle, multiplies x by y with two
mantissa multipliers (real and imaginary halves) over the third and fourth, each as
two 18 x 9 partial products added in the fourth, shifts the product into the
32-bit field in the fifth, and saturates or negates it and registers the word for
res_data in the sixth. The header is formed in the fifth stage and passes the
sixth unchanged. The word decode
(response index, coherence, upper half) is registered for the next word, so only
flops drive the store multiplexers. Behind the output register sits a skid
register of one word. The fetch and the five stages move only while the skid
register is empty, and a word that reaches the end of the stages while the output
register is held by res_ready low goes into the skid register, which stops the
stages in the next cycle. A stalled word therefore holds and nothing is lost, and
res_ready, which arrives 5.2 ns into the cycle, drives only the output and skid
registers instead of every stage enable. A store is busy from its window's advance until its last word has
been fetched, which at full rate is at age 45. The window that reuses it starts at age
48, so three stores keep the rate of one line every 16 cycles.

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

The largest exponent of each group is kept as a running maximum while the store
fills. For the H2 group the largest part exponent of g1 is kept in the park when g1
is read, and added to the exponent of s when s is written.

Error analysis
--------------

Each conversion, sum normalization and division truncates, so its relative error
is below d = 2^-17. A sum of terms adds at most 2^-21 of each term's magnitude in
alignment. The floating-point multiplier leaves out the 78 partial-product bits
in columns 0 to 11, whose sum is at most 11 x 2^12 + 1, below 0.35 of the
result's last bit (2^17 or 2^18 of the full product). A product is therefore low
by less than 1.35 d.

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
     - Gyy^2 (conversions 2, product 1.4), Q 4.6, P (Gyy 1, product 1.4),
       division 1, s product 1.4, g1 conversion and output 2
     - 14.8 d + u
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

st_singular counts on the solver clock, which the top gates with pass_active,
sol_busy or clear_counts. clear_counts is a one-cycle pulse from the ungated control
and comes when RUN is set, normally while the solver is idle, so without it in the
enable the counter would miss the clear. The clock gate samples its enable while clk
is low, so the edge that ends the clear_counts cycle reaches the solver.

Every control output (rd_req, rd_line, rd_alt, read_line, pass_done, res_valid,
res_last, st_singular and sol_busy) comes from flops with reset, so none is unknown
after rst_n.

Size and timing
---------------

The solver is synthesized alone by build/solver/synth/run.sh (read_slang, synth
-flatten, abc -D 9000 against the slow Liberty). It was also synthesized with the
Kogge-Stone carry map that the ORFS synthesis script adds (synth -extra-map
lcu_kogge_stone.v), because that changes the count by several thousand cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Design
     - Cells
     - Flops
     - Cells, Kogge-Stone
     - Flops, Kogge-Stone
   * - Previous solver (read buffer, window copy, delay lines)
     - 63,630
     - 8,887
     - 56,662
     - 8,924
   * - Solver before pipelining
     - 62,226
     - 8,377
     - 63,106
     - 8,377

Of the 8,377 flops, 5,340 are storage: 1,908 in the two intake buffers, 3,006 in
the three result stores and 426 in the park. The rest are the pipeline registers of
the nine multipliers, three sums, seven dividers and the determinant, the operand
and write registers and the output stage. By the syntheses of the single units, the
arithmetic alone (nine multipliers, three sums, seven dividers, the determinant, five
converters and the two output multipliers) is about 33,000 cells. The block's size
check allows 96,000 logic cells in synthesis with this solver, and run 28's netlist
meets it with 95,659 (README, Targets and results).

The path depths below are from OpenSTA at the slow corner (9.5367 ns, 0.29 ns
uncertainty, 5 % late derate). For single units the netlist is synthesized alone
with the Kogge-Stone map and timed from register to register without wires:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Previous
     - Before pipelining
   * - frf_fp_div (two quotient bits a cycle)
     - 10.1 ns
     - 5.4 ns
   * - frf_fp_sum, three terms
     - 9.4 ns
     - 6.9 ns
   * - frf_solver_det
     - 12.0 ns
     - 8.5 ns
   * - frf_fp_mul, from operand flops
     - 6.2 ns
     - 6.2 ns

For the whole solver, build/solver4/timing.sh (a copy of build/solver3/timing.sh)
synthesizes the netlist with the Kogge-Stone map and abc -D 9000, places it with global_placement at 50 %
utilization, buffers it by repair_design (fanout 16) and times it with placement
parasitics. The buffers are not sized, so the slack is pessimistic. The
delay of the logic cells on each path, without the buffers, as its depth, over the
3,000 worst register-to-register endpoints. The budget is 7 ns, which leaves room
for the scan flops (about 0.35 ns of setup) and for the wires.

The long paths were cut as follows:

* The multiplier registers its selected operands and splits the array into two
  halves of nine rows, added in the normalize cycle. Every product is ready three
  cycles after it starts instead of two, and the schedule above was moved to suit.
* The sum has a cycle of its own for the largest exponent, before the alignment.
* The determinant forms six 32 x 3 partial products, adds them in pairs, and adds
  the three pairs. Each partial product is formed from the two 16-bit halves of
  the left operand and joined in the next cycle, and the pair sums and the final
  sum are each split at bit 21 or 24 with the carry registered, so the product
  takes six cycles and r is ready at 28 (first read at 31).
* The intake ports decode their addresses a cycle ahead into address registers.
* The output multipliers form two 18 x 9 partial products each and add them in the
  next stage, and the word decode of the fetch is registered. The shift into the
  32-bit field and the saturation and negation have a stage each.
* In the normalize cycle of frf_fp_mul the lower half array is below 2^27, so only
  bits 12 to 26 of the two halves are added, and the upper bits are taken from the
  upper half or its increment, formed beside that add. This keeps the multiplier at
  three cycles.

.. list-table:: Worst logic delay by path (cells on the worst path)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Before pipelining
     - Pipelined, first cut
     - Pipelined, second cut
   * - Determinant operands to the 32 x 17 product
     - 9.9 ns (38)
     - 8.3 ns (33)
     - 6.1 ns (25), over six cycles
   * - Determinant product to the accumulator
     - (with the product)
     - 7.5 ns (34)
     - 7.2 ns (32)
   * - Multiplier operand registers to the half arrays
     - 8.8 to 9.6 ns (36 to 38), from the selects
     - 7.8 ns (33)
     - 7.3 ns (32)
   * - Multiplier half arrays to the normalized product
     - (one cycle with the array)
     - 7.6 ns (32)
     - 7.3 ns (31)
   * - Multiplier 2, whole array in one cycle
     - (as the others)
     - 7.3 ns (34)
     - 7.5 ns (32)
   * - Product and sum select to the aligned terms
     - 9.1 to 9.2 ns (35 to 38)
     - 5.7 ns (26), alignment from the largest exponent
     - (unchanged)
   * - Slot context to the intake port registers
     - 8.5 ns (20)
     - 5.9 ns (8), from the address registers
     - (unchanged)
   * - Output multipliers
     - 8.5 ns (38)
     - 7.4 ns (34)
     - 7.1 ns (32)
   * - Output format
     - 7.3 ns (32)
     - 7.5 ns (34)
     - 6.2 ns (26) for saturation and negation, the shift is not among the 3,000
       worst endpoints
   * - Divider iteration
     - 7.0 ns (32)
     - 8.3 ns (30)
     - 7.0 ns (28)

The middle column is the first cut timed again by the same script before the
second. That run gave 114 endpoints above 7 ns and 8.3 ns of logic at
worst, where the first run of the same RTL had given 144 and 8.3 ns. The divider
moved from 7.3 ns to 8.3 ns and back to 7.0 ns without any change to it, so the
placement alone moves a path by up to 1 ns and single tenths mean little.

After the second cut, 16 of the 3,000 worst endpoints had more than 7 ns of logic
(114 after the first, 406 before pipelining), and the worst logic was 7.5 ns
(8.3 ns). All 16 were the multiplier arrays and normalize cycles, the determinant
accumulator, an output multiplier and a divider, between 7.0 and 7.5 ns. An
earlier run with abc -D 7000 gave the same cell count and the same paths, so a
tighter abc target does not help with these. The worst slack with the unsized
buffers was -4.8 ns, on the output store select (out_store, about 370 loads) into
the fetch registers, followed by the intake port address registers at -4.6 ns
(a_buffer_q and b_buffer_q drive about 500 and 830 loads). These are figures of
the solver synthesized and placed alone. Its timing in the block is that of the
signed-off layout (README, Targets and results).

Duplicating the port address registers does not help with the present synthesis.
Yosys 0.69 merges flops of identical function in opt_merge, and a keep attribute
on the register, on the always_ff block or on the $dff cells does not stop it, as
small test modules showed. The copies come back as one flop, so the RTL keeps one
address register per port. The select fanout has to be handled in the physical
flow, by repair_design and the sizing of its buffer trees, or by a synthesis step
that keeps the copies apart.

.. list-table:: Size (Kogge-Stone map, abc -D 9000)
   :header-rows: 1
   :widths: 40 30 30

   * - Design
     - Cells
     - Flops
   * - Before pipelining
     - 63,106
     - 8,377
   * - Pipelined
     - 64,263
     - 9,806
   * - Pipelined, timed again
     - 64,110
     - 9,806
   * - Determinant, multiplier and output splits
     - 64,849
     - 10,382

The 1,429 flops of the first cut are the multiplier operand registers and second
half arrays, the held terms of the sums, the determinant's partial products and
pair sums, the output partial products, the kept g1 and g2 of the last response and
the intake address registers. The 576 of the second are almost all in the
determinant (the half products, the split pair sums and the split product), with
the output's format register. The normalize cycle of the eight split multipliers
lost nine flops each, because the upper bits of the lower half array are now known
to be zero.

Verification
------------

tests/solver/run.sh builds and runs two benches under Verilator 5.046. It takes an
RTL directory as its argument (rtl by default) and SOLVER_BUILD for its build
directory. The unit bench frf_solver_tb drives the read interface from a
behavioural read engine that returns the 18 entries in random order, up to two a
cycle, the first no earlier than four cycles after rd_req and the last 12 to 16
cycles after it, raises rd_done_next a cycle before rd_done, and plays the pass
protocol. Its earliest returns come at age 18 of the line that is still reading the
buffer they fill, as those of the slices' engine do. Six
passes of 400 lines alternate two references and one, with res_ready always high,
random at 50 % and low 90 % of the time, and with lines that become ready slowly.
Every result word is compared with model/frf_model.py. The lines cover physical
sums, arbitrary sums with nonnegative powers, D = 0, D < 0, G11 = 0, g1 = 0, Gyy = 0
and Gyy < 0, coherence at and above 1.0, stale tags (invalid and of another
average), full-scale sums near 2^31 with nearly coherent references, tiny sums and
all-zero responses. The bench also checks rd_req against pass_ready_line, read_line
after every line, pass_done, res_last, that a stalled word holds, st_singular, and
that in a full-rate pass the second rd_req follows the first by at most 16 cycles
and every later one follows the previous one by exactly 16.
All 2,400 lines pass.

For power sums below zero, which the lanes cannot produce, the model's coefficient
bounds are negative, so the bench takes their magnitude.

solver_units_tb checks frf_solver_det exactly against 66-bit integer arithmetic
(extreme values and 200 random sets), frf_fp_div against real division
(truncation below one part in 2^17, 203 cases) and frf_fp_mul against the real
product (low by less than 1.35 of the last bit, with the sign, 2,003 cases).
frf_fp_sum and frf_fp_from_int are checked only through the unit bench.

With the present solver (60a48f8), tests/solver/run.sh passes all 2,400 lines and
the unit bench, with no request interval other than 16 cycles
(runs/28_line_rate.rst). This solver is the one in the signed-off layout, whose
whole sign-off run and project scripts pass, scripts/four_state.sh with 12,993
checks (README, Status). The unit bench has no clock gate, so a clear of the
counts while the solver clock is stopped is simulated only in the top-level bench.
Its run_stop case restarts once the results have drained and the block has been
idle for 100 cycles, and a copy of the RTL with the SINGULAR clear disabled fails
it (doc/verification.rst).
