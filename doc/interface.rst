ERGENE-FRF interface
====================

ERGENE-FRF takes bin-vectors from the FFT engine on the core clock, accumulates the
cross and auto spectra of every spectral line over an average of N frames, and
streams one result line of 16 words per spectral line after each completed average.
The host configures and observes it through a 32-bit AHB-Lite slave on the fabric
clock. This document gives everything that is seen at the ports and registers. The
internal structure is in plan.rst. The ECO 2 revision adds the rejection of frames
that start with the front end's overload flag, and the text marks where it differs
from the base revision.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - Core clock, 104.8576 MHz (9.5367 ns)
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on clk.
   * - bin_valid
     - in
     - 1
     - clk
     - A bin-vector is presented
   * - bin_ready
     - out
     - 1
     - clk
     - The block takes the bin-vector at this edge (high at most one cycle in
       every bin-vector interval)
   * - bin_data
     - in
     - 256
     - clk
     - Channel c at [32c+31:32c], I (signed) in the upper 16 bits, Q (signed) in
       the lower 16. Channels 0 and 1 are the references x1 and x2, channels 2 to 7
       the responses y1 to y6.
   * - bin_line
     - in
     - 9
     - clk
     - Spectral line index, 0 to 399
   * - bin_sof
     - in
     - 1
     - clk
     - First vector of a frame
   * - bin_eof
     - in
     - 1
     - clk
     - Last vector of a frame
   * - bin_ovl
     - in
     - 1
     - clk
     - Front-end overload flag. The base revision does not read it. In the ECO 2
       revision it rejects the frame whose first vector carries it (see Rejected
       frames).
   * - res_valid
     - out
     - 1
     - clk
     - A result word is presented
   * - res_ready
     - in
     - 1
     - clk
     - The receiver takes the word at this edge
   * - res_data
     - out
     - 64
     - clk
     - Result word (see Result stream)
   * - res_last
     - out
     - 1
     - clk
     - Last word (word 15) of a result line
   * - hclk
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to clk
   * - ahb_hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, asserted asynchronously and released synchronously
       to hclk by the fabric (AHB-Lite HRESETn)
   * - ahb_sel, ahb_addr[11:0], ahb_trans[1:0], ahb_write, ahb_size[2:0],
       ahb_burst[2:0], ahb_prot[3:0], ahb_wdata[31:0], ahb_ready
     - in
     -
     - hclk
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HBURST, HPROT,
       HWDATA, HREADY)
   * - ahb_readyout, ahb_rdata[31:0], ahb_resp
     - out
     -
     - hclk
     - AHB-Lite slave outputs (HREADYOUT, HRDATA, HRESP)
   * - test_mode
     - in
     - 1
     - static
     - Test mode. Forces the clock gates open and bypasses the rst_n synchronizer.
       Held low in functional operation.
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, held low in functional operation
   * - scan_in
     - in
     - 8
     - clk, hclk
     - Scan chain inputs (chains 0 to 6 on clk, chain 7 on hclk)
   * - scan_out
     - out
     - 8
     - clk, hclk
     - Scan chain outputs

Bin input
---------

The block runs a free-running interval counter of I cycles, where I is the
bin-vector interval (11 cycles with the two product lanes of this revision, 7 with
three and 6 with four). bin_ready is
high only in phase 0 of that counter, and only when the block can take a vector, so
a vector is taken at most once every I cycles. A vector is taken at a rising edge of
clk where bin_valid and bin_ready are both high. The source must hold bin_data,
bin_line, bin_sof and bin_eof stable while bin_valid is high and bin_ready is low,
and must not withdraw bin_valid before the vector is taken.

bin_ready is low while rst_n is asserted, during the tag sweep that follows every
release of rst_n (512 cycles, after which bin_ready rises at the next phase 0), while
the previous vector is held (see Stalls), and in the phases 1 to I-1 of the interval
counter. The interval counter starts at phase 0 when the core leaves reset. With
I = 11, bin_ready is therefore first high at the 520th rising edge of clk after the
release of rst_n (one later if the release comes too close to an edge).

Frames and averages
~~~~~~~~~~~~~~~~~~~

A frame is a run of vectors from one vector with bin_sof to the next vector with
bin_eof. Within a frame the line index must ascend. Lines may be skipped, and a frame
may end without bin_eof. An average is N consecutive frames, with N set by the
AVERAGES register (1 to 256). Each taken vector is handled as follows, in this order.

1. While RUN is clear, the vector is discarded without any count. A RUN that was
   set takes effect at the next vector with bin_sof, and until then vectors are
   discarded in the same way.
2. A vector with bin_sof closes the open frame, if any, and opens a new one.
3. A vector whose line is 400 or more, a vector outside a frame, and a vector whose
   line is not above the last counted line of its frame are discarded and counted
   in SEQ_ERRORS. A discarded vector does not move the frame's last line.
4. Otherwise the vector is counted: its 13 cross and 8 power products are added to
   the sums of its line for the current average.
5. A vector with bin_eof, counted or not, closes its frame after it is handled.

A frame is also closed when RUN is cleared. A frame counts towards its average from
its first counted vector. An average takes the next average number at its first
counted vector, so an average that is abandoned uses up a number and one that never
counted a vector does not. When the N-th frame of an average is closed, the average is
complete and the next frame starts a new average. The reference mode and N are
latched at the first counted vector of an average, and are used for that average and
its results, whatever is written to the registers later. A change of ONE_REF or
AVERAGES therefore applies from the next average.

Clearing RUN acts at once. If the last frame of the current average has started,
that average is still solved, and each line reports the frames that were accumulated
into it. Otherwise the average is abandoned and produces no results. Setting RUN again
starts a new average at the next vector with bin_sof.

Lines that no counted vector of an average wrote report zero frames and zero
results (see Result stream).

Stalls
~~~~~~

A vector of a new average is not started while the solver has not yet read the
previous average's sums for that line from the same location. The block then keeps
the vector and holds bin_ready low until the line has been read, then continues
without loss. With I = 11 and N of 2 or more no such stall occurs at full rate,
because an average then takes at least 8,800 cycles and a solver pass 6,400. With
N = 1 the input is limited to one vector every 16 cycles, because every average
needs a whole solver pass of 400 lines at 16 cycles a line. A vector with bin_sof that is taken always closes the open frame at
once, so a frame without bin_eof never waits for itself.

The solver queue holds one active and one pending pass. A stream that would start a
third average's last frame while two passes are queued (possible only with very
short frames) waits with bin_ready low until the active pass ends.

A held vector has been taken, so its frame has started, and it is written when it is
released, also if RUN is cleared in the meantime. If its frame is the last frame of
its average, that average is still solved. Otherwise the average is abandoned, and
later averages replace the vector's words.

Rejected frames
~~~~~~~~~~~~~~~

This section applies to the ECO 2 revision. A frame whose first vector carries
bin_ovl is rejected as a whole. bin_ovl is sampled only with a vector that has
bin_sof, at the edge where that vector is taken (bin_valid and bin_ready high), and
the source holds it stable with the other bin signals. It is not read with any
other vector or while bin_valid is low, so an overload flagged later in a frame
does not reject it. This sampling point awaits the front-end team's agreement.

A vector with bin_sof and bin_ovl that is taken while RUN is in effect (rule 1)
closes the open frame, as every bin_sof does, and opens a rejected frame. Every
vector of the rejected frame, the first one included, is then discarded. It writes
no sum and no tag, does not count towards the frames of the average, starts no
solver pass and is not counted in SEQ_ERRORS, whatever its line. The rejected frame
closes like any other frame, at its vector with bin_eof, at the next vector with
bin_sof or when RUN is cleared. STATUS shows IN_FRAME while it is open.

Since a rejected frame is never counted, an average still takes N counted frames,
and the next frame that is not rejected takes the rejected frame's place. An average
takes its number at its first counted vector, so a rejected frame at the start of an
average or of a run uses no average number. REJECTED counts each rejected frame once,
at its first vector, and saturates at 255. Saturation was chosen, like SEQ_ERRORS and
SINGULAR, so that a host that reads it seldom never sees a small count after many
rejections.

Products
~~~~~~~~

For each vector the block forms the 13 cross products conj(a) b for the channel pairs
(x1,x2), (x1,yk) and (x2,yk), k = 1..6, and the 8 powers of x1, x2, y1..y6. Each real
or imaginary part is the exact 33-bit sum of two 16 x 16 products, cut to 24 bits by
keeping bits 31..8 (the floor of the sum divided by 256). The only sum that does not
fit, +2^31 (all four operand halves at -32768 in a real part or a power), is clamped
to 2^23-1. The sums of an average are 32-bit two's complement values and cannot
overflow for N up to 256.

Result stream
-------------

After the last frame of an average has started, the solver processes the lines in
ascending order, 0 to 399, one line every 16 cycles while res_ready is high, and
sends 16 words for each line. It starts on a line as soon as the last frame has
written the line, has taken a vector of a higher line, or has been closed. res_data,
res_last and res_valid hold while res_valid is high and res_ready is low.

.. list-table:: Result line
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - Header
   * - 1 to 6
     - Two references: h1 of responses y1 to y6. One reference: H1 of y1 to y6.
   * - 7 to 12
     - Two references: h2 of responses y1 to y6. One reference: H2 of y1 to y6.
   * - 13 to 15
     - Coherence of responses (y1, y2), (y3, y4), (y5, y6), the first in bits 63..32

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - LINE
     - Line index
   * - 17:9
     - FRAMES
     - Frames accumulated into this line in the solved average (0 to 256)
   * - 25:18
     - EXP1
     - Exponent of words 1 to 6, and of words 7 to 12 with two references
       (two's complement)
   * - 33:26
     - EXP2
     - Exponent of words 7 to 12 with one reference (zero with two references)
   * - 34
     - ONE_REF
     - The average was solved with one reference
   * - 35
     - REF_SINGULAR
     - D <= 0 with two references, or G11 <= 0 with one: words 1 to 15 are zero.
       COH_ZERO and H2_ZERO still report their own tests.
   * - 36
     - STALE
     - No counted vector of the solved average wrote this line. FRAMES, the other
       flags except ONE_REF, and words 1 to 15 are zero. ONE_REF and AVERAGE
       describe the solved average.
   * - 42:37
     - COH_ZERO[5:0]
     - Gyy <= 0 for response k (bit 37+k-1): its coherence is zero
   * - 48:43
     - H2_ZERO[5:0]
     - One reference only: g1 = 0 for response k, its H2 is zero
   * - 54:49
     - COH_SAT[5:0]
     - The coherence of response k reached 1.0 and is saturated
   * - 62:55
     - AVERAGE
     - Low 8 bits of the average number, counted from 0 after rst_n
   * - 63
     -
     - Zero

Coefficient words carry the real part in bits 63..32 and the imaginary part in bits
31..0, each a 32-bit two's complement mantissa m, so the value is m * 2^EXP. The
exponent of a group of six or twelve coefficients is chosen so that the largest
mantissa magnitude in the group lies between 2^29 and 2^31-1, unless every value is
zero, in which case the exponent is zero. Coherence is an unsigned 1.31 fraction
(0x8000_0000 is 1.0). A coherence that reaches 1.0 is sent as 0x8000_0000 with its
COH_SAT bit set, and one that comes out below zero through rounding is sent as zero.

The definitions, with Gab the accumulated sum of conj(a) b and D = G11 G22 - abs(G12)^2:

* Two references, for each response y with g1 = G1y, g2 = G2y:
  h1 = (G22 g1 - G12 g2) / D, h2 = (G11 g2 - conj(G12) g1) / D, and the multiple
  coherence Re(conj(g1) h1 + conj(g2) h2) / Gyy.
* One reference: H1 = g1 / G11, H2 = Gyy / conj(g1), and the ordinary coherence
  abs(g1)^2 / (G11 Gyy).

The accuracy of every result against these definitions, evaluated exactly on the
accumulated sums, is given in plan.rst (Solver accuracy). The singular tests
(D > 0, G11 > 0, g1 /= 0, Gyy > 0) are exact.

AHB-Lite slave and registers
----------------------------

The slave has zero wait states and always answers OKAY. NONSEQ and SEQ transfers are
handled alike, and ahb_rdata is zero outside the data phase of a read. Only word transfers
(ahb_size = 2) write a register. A narrower write completes with no effect, and a
narrower read returns the whole word. ahb_burst and ahb_prot are not used. Addresses
not listed read as zero and ignore writes. The register file is on hclk, so no AHB
transfer ever waits for the core, also while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] RUN, [1] ONE_REF (1: one reference). Reset 0.
   * - 0x004
     - AVERAGES
     - RW
     - [7:0] N-1, so N is 1 to 256. Reset 0.
   * - 0x008
     - STATUS
     - RO
     - [0] RUNNING (the core's copy of RUN), [1] IN_FRAME, [2] SOLVER_BUSY,
       [3] CORE_NOT_READY (core in reset or in its tag sweep), [4] CFG_BUSY (read
       live: a configuration transfer to the core is in progress). SOLVER_BUSY
       falls once the last word of the last queued pass has been taken at the
       port, even if the last frame is still open.
   * - 0x00C
     - PROGRESS
     - RO
     - [8:0] frames counted in the current average (N while its last frame is
       open, 0 once it is complete or abandoned), [31:16] averages whose last
       frame has closed since the last start, also by clearing RUN (wraps)
   * - 0x010
     - SEQ_ERRORS
     - RO
     - [15:0] vectors discarded as out of sequence (saturates at 0xFFFF)
   * - 0x014
     - SINGULAR
     - RO
     - [15:0] lines sent with REF_SINGULAR (saturates at 0xFFFF). STALE lines
       are not counted. A line is counted when its header is formed in the
       output pipeline, while at most two words of the line before it still
       wait to be taken at the port.
   * - 0x018
     - REJECTED
     - RO
     - Reserved in the base revision, reads zero. In ECO 2, [7:0] frames rejected
       by bin_ovl since the last start (saturates at 0xFF).
   * - 0x01C
     - ID
     - RO
     - 0x4652_46L0 with L the number of product lanes in bits 7:4

Bits outside the listed fields read as zero and ignore writes.

The counters PROGRESS, SEQ_ERRORS and SINGULAR, and REJECTED in the ECO 2
revision, are cleared when the core sees RUN set after it was clear, and by rst_n.
ahb_hresetn does not clear them in the core.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to CTRL or AVERAGES updates the register at once and sends the whole
configuration (RUN, ONE_REF, N) to the core by a request and acknowledge handshake
with held data. A write that arrives while a transfer is in progress is sent by the
next transfer, which starts when the current one ends, so the core always ends up
with the last values written. A write to CTRL that clears RUN while it is set also sets a sticky stop flag
that travels with the next transfer and is cleared when that transfer is
acknowledged. The core applies the stop (closing the frame, abandoning or finishing
the average as described above) before it applies the new RUN value, so a quick
stop and restart is never lost. A transfer takes up to about 3 hclk and 3 clk
cycles each way, so the core follows a register write within about 200 ns.

Status snapshot
~~~~~~~~~~~~~~~

STATUS (except CFG_BUSY and CORE_NOT_READY), PROGRESS, SEQ_ERRORS and SINGULAR (and
REJECTED in the ECO 2 revision) are copies taken in the core and carried to hclk by a
second handshake with held data. A read returns the last copy that arrived.
CFG_BUSY is read live on the hclk side. CORE_NOT_READY is set while the core's ready
flag, which crosses on a synchronizer of its own, is low, and after ahb_hresetn until
the first copy arrives.

The core takes a copy 16 clk cycles after the previous one, or later if the
handshake of the previous copy has not yet ended. The handshake allows the next copy
at most 6 clk and 4 hclk cycles after the previous one, which at the rated clocks is
within the 16 clk cycles. A copy reaches the register file at most 3 hclk cycles
after it was taken (two synchronizer stages and the copy register). A read therefore
returns the core's state of at most 16 clk and 3 hclk cycles before its data phase
starts (213 ns at the rated clocks). For example, a taken vector that steps PROGRESS
does so at the next clk edge, and back-to-back reads of PROGRESS show the step at
most 17 clk and 4 hclk cycles (242 ns) after the vector was taken, the data phase
of the read included.

During a core reset the copy holds its last value. CORE_NOT_READY is set within 2
hclk cycles of the assertion of rst_n and clears within 1 clk and 2 hclk cycles of
the end of the tag sweep. Copies are taken again from 16 clk cycles after the core
leaves reset, so during the sweep they show the cleared core. After ahb_hresetn the
copy reads zero, with CORE_NOT_READY set, until the next copy arrives.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Effect
   * - rst_n
     - 4 clk cycles
     - Clears the whole core: the input pipeline, frame and average state, solver
       passes and the result output (res_valid low). Sums in the banks are lost.
       After release the tags are swept for 512 cycles with bin_ready low, and the
       core asks for a fresh copy of the configuration. A configuration transfer
       that was under way when rst_n was asserted may still arrive during the
       sweep, before the fresh copy. The register file and the last status copy
       are kept.
   * - ahb_hresetn
     - 2 hclk cycles
     - Clears the register file to its reset values and sends them to the core,
       whose average is stopped if RUN was set. A register write whose transfer
       has not started is dropped, and the core receives the reset values. The
       first transfer after the release is taken normally. Core traffic continues
       until that transfer arrives.

Each reset clears only its own domain. While rst_n is asserted bin_ready and
res_valid are low. While ahb_hresetn is asserted ahb_readyout is high and
ahb_resp is OKAY, and no transfer has an effect. Both resets may be asserted and
released in any order and at any time, also in the middle of a configuration or
status transfer. The held data registers of both handshakes have no reset, so the
core never loads a mixture of old and new values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Accumulation and solver reads on one bank
     - Never in one cycle. Accumulation owns fixed phases of the interval counter
       and the solver reads only in the others.
   * - Configuration write during an average
     - N and ONE_REF apply from the next average. Clearing RUN acts at once.
   * - Two writes during one configuration transfer
     - The next transfer carries the last values. A cleared RUN is never lost.
   * - Status read during a core reset
     - Returns the last copy at once, with CORE_NOT_READY set.
   * - Both resets together
     - Each domain clears. After both releases the core receives the register
       file's reset values (RUN clear).
   * - Vector with bin_sof while the previous vector is held
     - The held vector has already closed its frame when it was taken, so the
       solver can finish and the hold ends.
   * - Rejected frame after the last frame of an average (ECO 2)
     - Its bin_sof closes the last frame, so the average is complete and solved,
       and PROGRESS counts it.
   * - Frame closed by the next bin_sof while it is rejected (ECO 2)
     - The next frame is rejected only if its own first vector carries bin_ovl.
   * - RUN cleared in a rejected frame (ECO 2)
     - The rejected frame closes. An average with counted frames before it cannot
       have started its last frame, because the rejected frame's bin_sof would
       have completed the average, so that average is abandoned. REJECTED keeps
       its value until RUN is set again.
   * - Vector with bin_sof and bin_ovl while RUN is clear (ECO 2)
     - Discarded without any count (rule 1), REJECTED included.
   * - rst_n in a rejected frame (ECO 2)
     - The core clears the rejected frame and REJECTED. The copy holds its last
       value until the first snapshot after the release, which brings zero.
   * - ahb_hresetn in a rejected frame (ECO 2)
     - The copy of REJECTED reads zero until the next snapshot, which brings the
       core's count back. The reset clears RUN, which closes the rejected frame
       as above.
