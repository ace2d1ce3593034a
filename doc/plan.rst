ERGENE-FRF specification
========================

ERGENE-FRF estimates the H1 frequency responses and the coherence of six response
channels against two reference channels, for 400 spectral lines, in the front-end
ASIC of a portable modal-test analyzer. It sits between the FFT engine, which sends
one bin-vector (eight complex samples of one line) at a time, and the host fabric.
For every line it accumulates 13 cross spectra and 8 auto spectra over an average of
N frames in nine SRAM banks. Once the last frame of an average has started, a solver
inverts each line's 2 x 2 reference matrix and sends H1 and coherence, one line every
16 cycles. The ports, registers and result formats are in interface.rst.

The block is one flat hard macro in IHP SG13G2 with nine RM_IHPSG13_1P_1024x64
single-port SRAMs, clocked at 104.8576 MHz (9.5367 ns, 1024 times the ADC rate of
102.4 kS/s). The host side runs on the 50 MHz fabric clock.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - frf_input
     - clk
     - Bin handshake, interval counter, sequence check, frame and average control,
       tag compare, solver pass queue and the hold of vectors whose line is not yet
       read
   * - frf_lanes, frf_lane
     - clk, gated
     - Input data register and the LANES product lanes
   * - frf_banks, frf_bank
     - clk, gated
     - Bank schedule, nine bank slices with their SRAMs, tag sweep and the solver's
       read engine
   * - frf_solver
     - clk, gated
     - Line solver and result output
   * - frf_ahb
     - hclk
     - AHB-Lite slave and register file
   * - frf_cfg_cdc, frf_status_cdc
     - both
     - Configuration and status handshakes
   * - frf_sram, frf_clock_gate, frf_sync, frf_reset_sync
     -
     - Wrappers of the SRAM macro, the clock gate cell, the two-stage synchronizer
       and the core reset synchronizer

The package frf_pkg holds LANES and every table below as functions of it.

Sizing
------

The lane count sets the bin-vector interval I = ceil(21 / LANES): 11 cycles with two
lanes, 7 with three and 6 with four. The front end replays recorded tests from DRAM
at one bin-vector every 7 cycles, so three lanes were planned. The first synthesis
counted the cells at LANES = 2, 3 and 4, and LANES is set to the count nearest the
planned 32,000 cells. Every count was above 100,000 cells, so LANES is 2 and the
interval is 11 cycles (runs/sizing.rst). The tables below cover all three values,
and the RTL and the bench work at each.

Interval counter and pipeline
-----------------------------

A free-running counter steps through the phases 0 to I-1. A vector is taken only at
a rising edge that ends a phase-0 cycle. That edge is called E0 and the later ones
E1, E2 and so on, so edge Ek ends a cycle of phase k mod I. Every vector that
is taken therefore starts the same static schedule, whatever the gap to the previous
one. The 21 products of a vector are spread over I slots, and each lane handles one
product per slot. The product in slot s (0 to I-1) passes these stages.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Stage
     - Edge
     - Work
   * - S1 operand
     - E1+s
     - Select the slot's two channels from the input data register
   * - S2 multiply
     - E2+s
     - Four 16 x 16 signed products
   * - S3 sum and cut
     - E3+s
     - Two exact 33-bit sums, cut to 24 bits. ECO 1 adds its rounder here, so the
       stage keeps 2.5 ns of slack.
   * - S4 transport
     - E4+s
     - Product register to the bank slice, a full cycle for up to 2.5 mm of wire
   * - S5 accumulate
     - E5+s
     - Old word plus product drives the SRAM's A_DIN, which is written at E5+s

The old word is read at E3+s and lands in the slice's read register at E4+s. The
last write of a vector is therefore at E(I+4), two cycles inside the bound of I+6
cycles from acceptance (E11 against E13 at three lanes). The input data register is
loaded at E0 and read by S1 up to E(I), the same edge at which the next vector can
be loaded, so one register suffices.

Every word read for a vector (E3+s) comes at least I cycles after the previous
vector's write of the same word (E5+s), so there is no read-after-write hazard even
for one line in consecutive vectors.

Products and words
------------------

The channels are x1, x2 (0 and 1) and y1 to y6 (2 to 7). The cross terms are C0 =
(x1, x2), Ck = (x1, yk) and C(6+k) = (x2, yk) for k = 1..6, each conj(a) b. The
power words are P0 = (x1, x2), P1 = (y1, y2), P2 = (y3, y4) and P3 = (y5, y6), each
holding two 32-bit powers, the first in bits 63..32. A cross word holds the real
sum in bits 63..32 and the imaginary sum in bits 31..0. A power word takes its two
powers from two lanes in one slot, so every word is one read-modify-write.

Each real or imaginary part is the exact sum of two products (re = ar br + ai bi,
im = ar bi - ai br, power = ar^2 + ai^2), cut to bits 31..8. Only +2^31 does not
fit, and it is clamped to 2^23-1. The cut is a truncation (floor), whose mean error is
-0.5 LSB of the 24-bit product. ECO 1 changes it to round-half-even and reuses the
clamp.

Slot tables
~~~~~~~~~~~

.. list-table:: Three lanes, I = 7
   :header-rows: 1

   * - Slot
     - Lane 0
     - Lane 1
     - Lane 2
   * - 0
     - C0
     - P0 first (x1)
     - P0 second (x2)
   * - 1
     - C1
     - P1 first
     - P1 second
   * - 2
     - C2
     - P2 first
     - P2 second
   * - 3
     - C3
     - P3 first
     - P3 second
   * - 4
     - C4
     - C5
     - C6
   * - 5
     - C7
     - C8
     - C9
   * - 6
     - C10
     - C11
     - C12

.. list-table:: Two lanes, I = 11
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Lane 0
     - P0 first
     - C0
     - P1 first
     - C2
     - P2 first
     - C4
     - P3 first
     - C6
     - C8
     - C10
     - C12
   * - Lane 1
     - P0 second
     - C1
     - P1 second
     - C3
     - P2 second
     - C5
     - P3 second
     - C7
     - C9
     - C11
     - idle

.. list-table:: Four lanes, I = 6
   :header-rows: 1

   * - Slot
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - P0 first
     - P0 second
     - C8
     - C9
   * - 1
     - C0
     - C1
     - C2
     - C3
   * - 2
     - P1 first
     - P1 second
     - C10
     - C11
   * - 3
     - C4
     - C5
     - C6
     - C7
   * - 4
     - P2 first
     - P2 second
     - C12
     - idle
   * - 5
     - P3 first
     - P3 second
     - idle
     - idle

Banks
-----

Each bank is an SRAM with its slice: read register, two 32-bit adders, address and
control, placed along the pin edge of the macro. Line L uses the two entries 2L
(entry 0) and 2L+1 (entry 1) of every bank, which is 800 of the 1024 words. The 17
words of a line and its tag fill the 18 entries. A word from slot s uses its bank at
E3+s (read) and E5+s (write), so two words can share a bank only if their slots
differ by an amount that keeps those four edges apart modulo I.

.. list-table:: Word of each bank entry
   :header-rows: 1

   * - Bank
     - Two lanes e0
     - e1
     - Three lanes e0
     - e1
     - Four lanes e0
     - e1
   * - 0
     - C0
     - C10
     - C0
     - C1
     - P0
     - C0
   * - 1
     - C1
     - C11
     - P0
     - C4
     - C8
     - C1
   * - 2
     - C6
     - C8
     - P1
     - C2
     - C9
     - C2
   * - 3
     - C7
     - C9
     - P2
     - C3
     - P1
     - C3
   * - 4
     - C4
     - P3
     - P3
     - C5
     - C10
     - C4
   * - 5
     - P0
     - C5
     - C6
     - C7
     - C11
     - C5
   * - 6
     - P1
     - C2
     - C8
     - C10
     - P2
     - C6
   * - 7
     - P2
     - C3
     - C9
     - C11
     - C12
     - C7
   * - 8
     - C12
     - tag
     - C12
     - tag
     - P3
     - tag

Bank 8 also reads the tag at E1 and writes it at E3. Its word (slot I-1 at two and
three lanes, slot 5 at four) uses phases 2 and 4, so the tag's phases 1 and 3 stay
free. With three lanes the banks are busy in these phases and free in the others:

.. list-table:: Accumulation phases at three lanes (SRAM edge ending the phase)
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Busy
     - 3 4 5 6
     - 0 2 3 5
     - 0 4 5 6
     - 0 1 5 6
     - 0 1 2 6
     - 0 1 2 3
     - 1 2 3 4
     - 1 2 3 4
     - 1 2 3 4
   * - Free
     - 0 1 2
     - 1 4 6
     - 1 2 3
     - 2 3 4
     - 3 4 5
     - 4 5 6
     - 0 5 6
     - 0 5 6
     - 0 5 6

The accumulation phases are reserved whether or not a vector is in flight, so the
solver always sees the same free phases. The solver reads one line (all 18 entries)
per request (rd_req). The read engine grants up to two entries per cycle, at most
one per bank, the lowest pending entry index (2 x bank + entry) first, each only in
a free phase of its bank, and it can grant in the cycle of the request. An
exhaustive check of every starting phase gives at most 13 grant cycles per line
(12 at four lanes). A granted word passes the access registers, the macro, the
slice's read register and its return register, and reaches the solver on a 128-bit
bus four cycles after its grant. A read therefore takes at most 16 cycles from
rd_req to rd_done, which comes with its last word. The banks raise rd_done_next in
the cycle before rd_done, so that the solver can send the next request before the
read has ended and keep one line per 16-cycle window (solver.rst, Schedule).

Tags and addresses
~~~~~~~~~~~~~~~~~~

The tag of line L (bank 8, entry 1) holds the average that last wrote the line and
the number of frames accumulated into it: bit 63 valid, bits 32..24 the frame count,
bits 23..0 the average number (counted from 0 after rst_n, modulo 2^24). A vector
reads its line's tag at E1 and compares it in the cycle after E2. If the tag is not
valid or names another average, the vector replaces every word of the line (it
writes the product without adding the old word) and writes a tag of its own average
with one frame. Otherwise it adds, and the frame count is incremented. So a line
that missed the first frames of an average never adds onto an older average's sums.

The next average's first frame would overwrite lines that the solver has not yet
read from the last one. With three lanes the solver, at 16 cycles a line, trails the
last frame's start by 16L cycles at line L, while the next frame reaches line L at
2800 + 7L, so lines above 311 would collide. Each bank has 224 spare words above
address 800, and averages with an odd number keep lines 305 to 399 there:

    address = 2 (odd average and L >= 305 ? 400 + L - 305 : L) + entry

The tags of all 512 odd addresses of bank 8 are written to zero by a sweep of 512
cycles after each release of rst_n, with bin_ready low.

With four lanes a frame takes 2400 cycles and the collision starts at line 241.
Lines 241 to 304 then wait for the solver (see Stalls in interface.rst). With N of 3
or more that costs about 640 cycles an average. With N = 2 an average of 4,800
cycles is shorter than a pass of 6,400, so the solver sets the pace and the input
waits about 1,600 cycles an average.

Frame and average control
-------------------------

frf_input decides for each taken vector a single "counted" bit at acceptance (see
interface.rst for the rules). That bit, and only that bit, enables the vector's
accumulator writes and tag update, counts the frame and drives the first-frame and
last-frame decisions and the solver start. ECO 2 gates it at acceptance, so its cone
keeps 2 ns of slack.

A solver pass is created when the last frame of an average takes its first counted
vector. It records the average number, the reference mode latched at that average's
first frame, and the address region (the average's parity). Passes run one at a
time. One pass can be active and one pending. The active pass may read line L once
its last frame has written L, has issued a vector for a higher line, or has closed,
and once every write of that frame that is still in flight is done.

A counted vector of a newer average is held in the input register, with bin_ready
low, while its line's address equals that line's address in the active or pending
pass and the solver has not read the line in that pass. The hold is decided in the
cycle after E0 and squashes the vector before its first write (the tag at E3). The
vector is then issued again at the next phase-0 edge, until it passes. Only vectors
of an older average are ever waited for, and those frames are closed, so the hold
always ends. With N of 3 or more and three lanes the pass of average A reads line
304 at about 4870 cycles after its last frame started, while average A+1 reaches
line 304 after at least 2800 + 2128 cycles, so no vector is held at full rate.

With two lanes a frame takes 4,400 cycles, and the next average reaches line L at
4400 + 11 L cycles, which stays ahead of the solver's 16 L for every line. No
vector is then held at full rate for N of 2 or more, and the alternate region is
kept because it costs only address logic and serves three and four lanes.

Solver
------

The solver handles one line per 16-cycle window, with its windows pipelined so that
the reads of one line, the arithmetic of earlier lines and the output of an earlier
one overlap. The algorithm, its number formats and its internal schedule are in
solver.rst.

For each line the solver reads the 18 entries, compares the tag's average with the
pass's average (a mismatch or an invalid tag makes the line STALE), and computes the
results defined in interface.rst. The singular tests (D > 0 with two references,
G11 > 0 with one, g1 /= 0 for each H2, Gyy > 0 for each coherence) are made on exact
integer values. D is a difference of two nearly equal products when the references
are nearly coherent, so it is computed exactly from the 32-bit sums.

Truncated sums do not obey the Cauchy-Schwarz inequality, so a computed coherence can
reach or exceed 1.0. With one reference at N = 1, x1 = (30, -20) and y = (-10, 30)
give 4/3, and x1 = (1, 17) and y = (15, -16) give 8. Coherence is
therefore an unsigned 1.31 fraction saturated at 1.0 with a flag. For the same
reason no bound from Gxx and Gyy holds for the coefficients, so the solver holds a
line's coefficients and takes the exponent from their largest magnitude.

Solver accuracy
~~~~~~~~~~~~~~~

Each sent value r is compared with the exact value r* from the definitions in
interface.rst, evaluated in rational arithmetic on the accumulated sums. With
e = 2^-12 and one mantissa LSB u = 2^EXP of the value's group:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Result
     - Bound on abs(r - r*), for the real and the imaginary part alike
   * - h1 (two references)
     - e (G22 abs(g1) + abs(G12) abs(g2)) / D + 2u
   * - h2 (two references)
     - e (G11 abs(g2) + abs(G12) abs(g1)) / D + 2u
   * - coherence (two references)
     - e (abs(g1) B1 + abs(g2) B2) / Gyy + 2^-30, with B1 and B2 the two bounds above
       without their e and u
   * - H1 (one reference)
     - e abs(g1) / G11 + 2u
   * - H2 (one reference)
     - e Gyy / abs(g1) + 2u
   * - coherence (one reference)
     - e abs(g1)^2 / (G11 Gyy) + 2^-30

A coherence is compared after both values are limited to the range 0 to 1.0. COH_SAT must be set
when r* exceeds 1.0 by more than the bound, and clear when r* is below 1.0 by more
than the bound. Between the two either is correct.

Results
-------

The solver's output stage holds a finished line and sends its 16 words, one per cycle
while res_ready is high. The solver's windows advance only when that stage is free, so
backpressure on res_ready stops the solver, which stops its reads, and the held lines
stop the input through the hold above. Nothing is lost.

Control and registers
---------------------

The AHB-Lite slave and the register file are on hclk. The configuration (RUN, ONE_REF,
N and a sticky stop flag) crosses to the core by a four-phase request and acknowledge
handshake with held data. The status copy crosses back every 16 clk cycles by a second
one. The held data registers have no reset, only the request and acknowledge flops
do, so a reset of either side in mid-transfer cannot load a mixture. After rst_n the
core asks for a fresh copy through a synchronized flag, and after ahb_hresetn the
register file sends its reset values, so each side always ends up with the register
file's values.

Clocks, resets and test
-----------------------

Coarse clock gates sit at the first level of the clk tree: one for the input data
register and the lanes, one for the bank slices with the SRAM clock pins, and one for
the solver and the result output. Each is enabled from ungated control flops, or from
its own domain's busy flags once running. The control flops, the synchronizers and
the handshakes stay ungated, so the idle block clocks only the tree's root, a few
hundred flops and leakage. test_mode forces every gate open.

Below the solver's coarse gate, the wide storage of the solver has gates of its own:
one for each term of each intake buffer (34 gates of 48 flops) and one for each
entry and write port of the result stores (72 gates of 29 or 58 flops). A register
that is written only now and then needs a hold multiplexer on every bit when it runs
on the free clock, and with the gates the netlist has about 10,000 fewer cells
(runs/05_clock_gates.rst).
The gates use the same wrapper. They are forced open by scan_en rather than
test_mode, so that they shift with the chains but a capture cycle goes through their
real enables, whose logic would otherwise never be observed by scan.

The clk tree is built by the flow around the coarse gates. flow/clock_root.tcl
places the three gates in the top row under the clk pin, each followed by a
sg13g2_buf_16 that drives its branch, because the gate cell itself has the drive of
a size-1 latch. The tree builder put two levels of buffers between the pin and the
gates, 0.26 ns in front of every gated sink, and the clock tree stage removes them
again, so that the pin drives the gates and the delay chains in front of them. The tree builder then uses sg13g2_buf_16 only, 450 um apart, with
clusters of at most 8 sinks (the Liberty fanout limit). The SRAM clock pins are held
off the tree while it is built and then join the nearest leaf of their own slice.
Trunk nets that span 400 um or more get double width and spacing on Metal4 and
Metal5. Insertion delay (at most 2.7 ns at the slow corner at every sink, A_CLK
included) and skew (at most 0.6 ns) are measured on every sink by
scripts/clock_tree.tcl.

The tree builder hangs some sinks on a branch net, beside the buffers of the level
below, where they see the branch's long wire and its slow edge. Before it balances
anything, the clock tree stage moves every sink off a branch net (a net that also
drives a buffer, inverter or clock gate with more than one sink below it): each group
of up to 8 such sinks within 100 um of each other gets a sg13g2_buf_16 at the group's
centre, on a leaf net of its own. It does so again after the chain trim below, since a
chain removed whole hands its sinks to the net above it. scripts/clock_tree.tcl fails
on any sink left on a branch net.

The tree builder matches its branches with chains of delay buffers, sized from its
own wire estimate, and on the routed block every branch came out five or more
buffers later than it needed to be (2.33 to 3.18 ns, run 10). The clock tree stage
therefore balances the tree again before anything is routed (flow/clock_balance.tcl).
It reads the arrivals with the tree's wires on Metal4 and Metal5 at 1.12 times their
nominal resistance and capacitance, as the slow corner is extracted. Without any delay
chain the latest sink arrived at 2.63 ns by that estimate with the root buffers in
place, and at 2.47 ns without them. Taken from the root down,
each chain keeps only as many buffers as leave every sink below it under that arrival
plus 0.03 ns. A branch whose sinks all come more than 0.35 ns ahead of that target
then gets one or more buffers where it leaves the tree, and an early sink on a leaf
net whose other sinks cannot wait a whole buffer gets a buffer of its own, as does a
sink with an edge slower than 0.2 ns. Clock buffers that drive more than 8 loads get a second
driver. The 0.25 ns left below the skew limit covers the estimate, which stood
within -0.15 and +0.13 ns of run 10's extraction for 98% of the sinks, and the
narrower window keeps the bank slices nearer their planned 0.25 ns. Balancing the
routed tree instead, in a repair stage after routing, left 120 trunk nets open when
they were routed again (run 11).

Timing and electrical repair after routing is a stage of its own, ``make repair``
(flow/route_repair.tcl), in a fresh openroad session on the route stage's
database. The route stage runs the detailed route alone: no antenna round and no
repair in its session, since run 18's antenna round there rerouted the die and then
ran on one thread for over two hours (runs/18_module_mapping.rst). Nets that detour
around the SRAM array come out far longer than the global route estimated, so each
repair round writes the database, extracts it at the slow and fast corners in
separate processes, and reads both back over placement estimates, so that the
nets that a repair changes are judged on estimates of their wires while the rest
keep their extracted figures. Diodes go on the nets over the antenna rule, and
then the classes that miss are repaired. The driver of every net still over its
slew or capacitance limit on the extraction first takes the next drive strength
of its cell; the estimates and the extraction are read again, repair_design
(10% margins on slew and capacitance) runs while pins are still over, and a
driver without a larger size gets a buffer after it (runs/25_repair_sizing.rst).
No fanout limit is set there, since the nets over eight loads are over only with
their antenna diodes, which sign-off sets aside. repair_timing follows with
0.2 ns on setup and 0.1 ns on hold. The
setup repair may add buffers but not remove them: removing one from a long net
leaves its driver on a load that the estimate puts at a third of the extracted
one (runs/21_repair_stage.rst). A run of four or more rebuffer cells that the
setup repair strings on one path, each driving only the next, is removed by name
after it, and the next round's extraction judges that path again: such a chain of
46 buf_1 cost an ECO round 0.38 ns (runs/30_branch_sinks.rst). New and resized cells are legalized around the
others, which stay where they are, and repair and legalization run twice, since
the legalization can put a new buffer well away from where the repair meant it.
The session begins with a detailed route of the unchanged database, so that the
detailed router holds the routed design; each round's detailed route then takes
only the nets whose wires were removed: those of new, resized or moved cells and
of new diodes, and the nets that the extraction found open. A detailed route in
a session that began with the changes stopped on pins without an access point
(DRT-1231) at nets that the changes had not touched (runs/19_route_stage.rst,
runs/20_estimates.rst), and routing more than the changed nets gave unchanged
nets new wires and undid the round's repairs (runs 21 and 22). One more antenna
round follows if a detailed route leaves antenna nets. Diodes keep the names
that repair_antennas gives them until the session's last detailed route. In run
19 the new diodes were renamed between two detailed routes, and the second one
stopped with DRT-1231 on exactly those diodes, under their names from before the
renaming. The trunk's double-width rule is off while the detailed router runs
on nets that keep their wires: read back from a saved database with the rule
on, it left trunk nets open (runs/12_clock_balance.rst). With the rule off it
still broke trunk wires that it was meant to keep (runs 21 and 23 to 26), which
the open-net check catches; the next detailed route routes those nets again
with their rule. FRF_ROUTE_REPAIR_ROUNDS (3) bounds the rounds; the extraction
after the last one is only reported, and the open nets are routed again until an
extraction finds none (three times at most). Fill cells follow, and an
extraction of the result must find no open net before it becomes 5_route.odb.
The ECO revisions run the same stage on their own routed database.

A last stage before the final report, ``make clock_sinks`` (flow/clock_sinks.tcl),
judges single clock pins on an extraction of the repaired database at the typical
and slow corners, as sign-off extracts it. It gives a sg13g2_buf_16 of its own,
beside it, to each clock pin whose slew at the typical corner is over 142.5 ps (5%
under the limit) or which arrives more than 0.585 ns before its clock's latest sink
at the slow corner. The buffers are legalized around the other cells, which stay in
place, and the changed nets are routed again in a session whose detailed router first
read the unchanged database. A pin on a clock net that spans 400 um or more is left
alone: such a net, routed again among the other nets after the detailed route, came
out with up to 1.9 times its resistance, and the sinks of its leaves 0.16 to 0.34 ns
later (runs/29_clock_sinks.rst). The stage also takes what the repair stage's
bounded rounds leave on their last extraction: a net over the antenna rule gets
diodes, and a driver within 1% of its capacitance or slew limit or over it at the
slow corner gets a sg13g2_buf_4 beside it that takes its loads (a load pin near its
slew limit is mended at its net's driver); these cells are legalized and routed
with the clock buffers. The stage reads those pins from the timer's 1,000 worst
pins of each kind and compares each with its limit itself, since the timer's
violator report leaves out a pin a fraction of a femtofarad over its limit. A
second extraction reports the result. The ECO revisions run the stage too, after
their repair stage; a new cell, net or diode takes the first name that the
revision's start database does not hold.

rst_n is asserted asynchronously and released through frf_reset_sync, which test_mode
bypasses. ahb_hresetn drives the AHB flops directly, so the slave takes the first
address phase after the release, which a release synchronizer would miss. Every
crossing between clk and hclk goes through frf_sync or a handshake whose data is held.

Scan uses eight chains, 0 to 6 on clk and 7 on hclk, so no chain crosses a clock and
none needs a lockup latch. No chain ends on a synchronizer's first stage. The SRAMs'
BIST inputs are tied inactive, A_BM high and A_DLY to 1.

Synthesis
---------

Yosys maps the RTL with Booth-encoded multipliers, the Kogge-Stone carry map and
ABC's area script against the typical Liberty. ABC maps a module against the
arrival of its deepest cone, and flat synthesis relaxed each bank slice's
accumulate adders to the depth of the solver's deepest cone, a 40-gate carry
chain into A_DIN. The bank slices are therefore mapped on their own and the
netlist is flattened after ABC (flow/synth.tcl). In run 18, mapping every module
that way met timing at zero wire load but took the netlist to 104,710 logic cells,
over the size limit of 96,000, while mapping the slices alone gave 95,542
(runs/18_module_mapping.rst).

Floorplan
---------

The core is a rectangle of aspect ratio 1.3, sized by flow/core_size.tcl from
the synthesized netlist so that standard cells (counted as their scan versions)
plus the nine macros fill 46% of it, which is how OpenROAD reports utilization.
With 1.670 mm2 of cells and 2.376 mm2 of SRAM this gives 8.79 mm2, a core of
3,381 x 2,601 um (run 08). The plan's 6.7 mm2 assumed 0.70 mm2 of cells.

The nine SRAMs (784 x 336 um each) form a 3 x 3 array in the south-east corner,
each flipped (MX) so that its pin edge faces north onto a channel of 140 um that
holds the slices of its row. The plan's 100 um channels overflowed where the gaps
cross the channel between the top and middle rows, which carries the product bus
in and the middle row's read buses out (runs/06_booth_gaps.rst). The columns stand 180 um apart with 10 um halos.
The plan's 80 um gaps overflowed in global routing (17,573 edges, nearly all
vertical demand between the macro rows), and 140 um brought that to 5,648
(runs/01_trial_place.rst). Later runs filled the gaps with logic, and the read
buses from the two lower channels then found no vertical track beside the macros
and crossed the top row, where only Metal5 runs, so it is horizontal
(runs/05_clock_gates.rst). The gaps are therefore 180 um wide and carry soft
placement blockages from the core's south edge to the top of the array, which keep
global placement out of them while buffers and clock cells can still be legalized
there. The rest of the width, about 700 um, is the west column with the bin input
register and the lanes next to the bin pins. The
solver, the result path and the AHB slave sit north of the array, with ``res_`` and
``ahb_`` pins on the north edge and clk, hclk and the resets near its middle. Test
pins are on the west edge below the bins. Signals use Metal2 to Metal5. Over the
macros only Metal5 is free, so vertical buses pass through the gaps or the west
column.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east-west (2.2 um wide, 75.6 um
pitch) and TopMetal1 straps north-south (2.2 um, 50.4 um pitch), and the
TopMetal1 straps are the block's supply pins. The 50.4 um pitch puts a strap of
each net over the 160 um rails between macro columns. A Metal5 macro grid at a
20 um pitch crosses the SRAMs' Metal4 pins (VDD! and VDDARRAY! on VDD, VSS!).
TopMetal2 is left to the chip. The chip's TopMetal2 grid is taken to be horizontal
straps at a 75.6 um pitch, and static IR drop (3% per rail, 36 mV) is judged with
feed points where they cross the block's TopMetal1 straps (signoff/frf_power.toml,
written by ``make power-sources``). The sign-off run's ir check measures the drop
at the workload's power, and the README's table gives its result for the latest
layout.

