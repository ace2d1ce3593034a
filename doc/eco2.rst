ECO 2, rejected frames
======================

The ECO 2 revision rejects a frame whose first vector carries the front end's
overload flag (bin_ovl) and counts the rejected frames in REJECTED at offset 0x018.
The behaviour at the ports and registers is specified in the interface
specification, sections Rejected frames, AHB-Lite slave and registers, and Where
requests meet.

frf_input decides one counted bit for every taken vector, in the cycle after its
acceptance, and that bit alone enables the vector's sums and tag, its frame count and
the start of a solver pass. The ECO gates this bit with a rejected flag, which is the
bin_ovl of the vector with bin_sof, or the stored flag of the open frame for the
other vectors. The same flag keeps the frame's vectors out of SEQ_ERRORS. Accepted
frames follow the same schedule as in the base revision, so the latency from
acceptance to the last accumulator write is unchanged. The count crosses to hclk in
the existing status snapshot, beside SEQ_ERRORS.

Registers
---------

Every new flop sits in a clock domain and clock-gate group that already exists. The
core flops are on the ungated clk, as are the other control and handshake flops, and
join the clk scan chains (0 to 6). The hclk copy joins chain 7.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Register
     - Clock
     - Reset
     - Function
   * - u_input.cur_ovl
     - clk
     - rst_n
     - bin_ovl of the vector in the input register, loaded with it
   * - u_input.frame_rejected_q
     - clk
     - rst_n
     - The open frame is rejected
   * - u_input.rejected_q[7:0]
     - clk
     - rst_n
     - Rejected frames, saturating, cleared at a start
   * - u_status_cdc.held_rejected[7:0]
     - clk
     - none
     - Held snapshot of the count, like the other held status registers
   * - u_status_cdc.st_rejected[7:0]
     - hclk
     - ahb_hresetn
     - Copy that REJECTED reads

Changed logic
-------------

* u_input: the counted bit (vec_counted) and the sequence error (seq_error) each
  gain an AND term with the rejected flag, a multiplexer on cur_sof forms that flag,
  and the count has its incrementer, saturation and clear.
* u_status_cdc: load multiplexers of the 16 new flops, on the existing capture and
  copy enables.
* u_ahb: the read multiplexer takes st_rejected at index 6 instead of zero.
* frf: bin_ovl now drives u_input.cur_ovl, so it is no longer an unread input.

The ECO's sign-off configuration must therefore drop the unread-input allowance for
bin_ovl and add u_status_cdc.held_rejected to the qualified crossings of the status
snapshot.

Cell counts
-----------

Each changed module was synthesized alone with Yosys (synth, dfflibmap and abc at
9.537 ns against the slow Liberty) from the base RTL of 7bb9b90 and from the ECO 2
RTL on it, before the line-rate change of 60a48f8.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Module
     - Base cells
     - ECO 2 cells
     - Added
     - Of which flops
   * - frf_input
     - 1,297
     - 1,330
     - 33
     - 10
   * - frf_status_cdc
     - 268
     - 300
     - 32
     - 16
   * - frf_ahb
     - 145
     - 185
     - 40
     - 0
   * - Total
     -
     -
     - 105
     - 26

abc restructures the logic of a whole module, so the added count only estimates the
physical ECO. On ECO 1's database the delivered revision's patch added 997 cells and
removed 934, and 0.695% of ECO 1's placed cells were moved or removed against the 1%
limit (run 32, README Status). The stand-alone timing of frf_input
(tests/input/synth.tcl and sta.tcl, slow corner, no wires) has its worst slack at
2.23 ns against 2.17 ns in the base, and the path into the go register at 4.44 ns
against 4.09 ns, so the counted bit's cone keeps its 2 ns.

Patches
-------

The RTL and unit test patches apply with ``git apply`` to a clean copy of the base
revision, commit 60a48f8, and touch no lane file, so they also apply after those of
ECO 1. The tests patch is made on base plus ECO 1 and applies only there.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Patch
     - Written by
   * - eco/eco2/rtl.patch
     - ``git diff 60a48f8 -- rtl/``
   * - eco/eco2/unit_tests.patch
     - ``git diff 60a48f8 -- tests/input tests/rejected_frames``
   * - eco/eco2/tests.patch
     - ``git diff`` of design.json and tb/frf_tb.sv in a copy with the ECO 1
       patches applied

The second patch adds the directed bench tests/rejected_frames and declares the two
new ports of frf_input in its unit bench. The third points the top-level bench at the
revision's own cases and lets REJECTED keep its value after a case.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run on the ECO 2 RTL over 7bb9b90
     - Result
   * - ``signoff run signoff/frf.toml --only bench``, with the cases of
       ``model/gen_cases.py --revision eco2``, in a copy with both ECOs applied
     - All twelve runs pass, reject among them
   * - The same, with the base cases and without ECO 1
     - All eleven runs pass. bin_ovl is low in every case except random, whose
       285 flagged vectors are none of them first in a frame.
   * - tests/rejected_frames/run.sh
     - Passes. Rejected first and middle frames, a flag on a later vector,
       frames closed by a rejected bin_sof, RUN cleared in a rejected frame,
       saturation at 255, the clear by a start and by rst_n, and the zero copy
       after ahb_hresetn. It checks the SRAM writes (18 per counted vector), the
       result lines (FRAMES, AVERAGE and H1 of every response) and the registers.
   * - tests/latency/run.sh
     - 15 cycles at every offset, bound 17
   * - scripts/four_state.sh
     - Passes
   * - tests/control/run.sh
     - Passes
   * - tests/input/run.sh
     - One failure (the N = 1 rate check), which the base RTL with its own bench
       gives as well, with the same output

The directed bench was seen to fail on the base RTL and on six faulty copies of the
ECO RTL: a wrapping count, rejection of the first vector alone, sequence errors
counted inside a rejected frame, a rejected frame kept open past its bin_eof, a count
taken while RUN is clear, and a count not cleared at a start.

In the ECO 2 copy of commit 3d6b169, tests/rejected_frames/run.sh,
tests/banks/run.sh and tests/latency/run.sh (15 cycles) pass again
(doc/verification.rst, Runs in the ECO copies). The other sign-off checks on the
ECO (the bench's twelve runs, coverage, mutants, gate-level simulation,
equivalence and the physical checks) are those of its whole sign-off run on the
layout (signoff/frf_eco2.toml), which passed in run 32 (runs/32_eco_rebuild.rst).
