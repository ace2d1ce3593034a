Design review
=============

The plan was checked against the requirements by working concrete cases through
it, with only the requirements and the plan as inputs; each case that shows a fault
is a row. A second pass over the plan and requirements added cases S1 to S4, and
rows found later from run records follow. The table keeps each failing case, the
fix that went into the specification, and the bench run or flow run that covers
it. Bench runs are named by their case (for example
``case=sequence``) and are listed in design.json. Run 32
(runs/32_eco_rebuild.rst) is the latest whole sign-off run. It checked run
31's base layout again and both ECO revisions built on it, and the sign-off
run of each passed the bench with every case named below, coverage and
mutants.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The host changes the reference mode or N during the last frame of an
       average. The solver is still at line 174 when the next average starts, so
       the rest of the lines would be solved with the new settings.
     - The input side latches mode and N at each average's first frame. The pass
       takes the mode latched for its own average.
     - case=config, run 32
   * - R2
     - high
     - Truncated sums break Cauchy-Schwarz: x1 = (30, -20), y = (-10, 30) gives a
       coherence of 2.5, and x1 = y gives exactly 1.0, which a 1.31 fraction would
       wrap to zero. A Gxx/Gyy bound for the exponent fails, and H2 divides by zero
       when g1 = 0.
     - Coherence is unsigned 1.31, saturated at 1.0 with COH_SAT. The exponent
       comes from the held coefficients. Exact singular tests by mode.
     - case=coherence, case=one_ref, run 32
   * - R3
     - high
     - A line lost in the last frame leaves the solver waiting for a write that
       never comes, and a line lost in the first frame keeps the previous
       average's sums.
     - Per-line tag with average and frame count, replace on a new average,
       frame close at eof, next sof or RUN cleared, solver moves on once a line is
       written, passed or its frame closed. Tags swept after rst_n.
     - case=sequence, run 32
   * - R4
     - high
     - A release synchronizer on the AHB reset makes the slave miss the first
       transfer after the release.
     - ahb_hresetn drives the AHB flops directly and is timed as an AHB input.
     - case=resets, run 32
   * - R5
     - high
     - RUN cleared at frame 20 of 64 is deferred to an average that never comes.
     - Clearing RUN acts at once: the frame closes, a started last frame is
       still solved, an earlier average is abandoned.
     - case=run_stop, run 32
   * - R6
     - high
     - The next average's first frame would wait for the solver from line 310 on,
       which costs up to 819 cycles an average.
     - Odd averages keep lines 305 to 399 in the spare words above address 800.
     - case=workload (FIGURE bin_interval_cycles), 11 cycles at the two
       lanes that sizing chose in run 32 (runs/signoff.csv). At three lanes
       it read 7.000 at commit 2003ff1.
   * - R7
     - medium
     - rst_n alone would clear the core's copy of RUN while the register file still
       reads RUN set, and ahb_hresetn in mid-handshake could load a mixture.
     - Held data without reset. After rst_n the core asks for a copy, after
       ahb_hresetn the reset values are sent.
     - case=resets, run 32
   * - R8
     - medium
     - A cut at bits 32..9 leaves 23 significant bits and loses abs(x)^2 = 256.
     - Cut at bits 31..8 with a clamp of +2^31 to 2^23-1.
     - case=full_scale, run 32
   * - R9
     - medium
     - The cell budget is low for four 16 x 16 multipliers a lane and a solver with
       about seven multipliers.
     - The first synthesis counts cells at LANES = 2, 3 and 4, and LANES is set
       nearest to 32,000 cells.
     - runs/sizing.rst (every count above 100,000, LANES = 2)
   * - R10
     - medium
     - Gating only the write enable for a rejected frame still counts it and can
       start the solver.
     - One counted bit per vector, decided at acceptance, drives every effect of a
       vector.
     - ECO 2's case=reject and tests/rejected_frames/run.sh. In run 32 the
       ECO 2 sign-off run passed the bench with reject, and its worst setup
       path is in that cone (u_input.cur_sof to u_input.st_avg_done[14],
       +0.201 ns)
   * - R11
     - medium
     - The farthest clock sink is about 3.75 mm of tree from the clock pin, which
       leaves little of the 2.7 ns insertion budget with default clock wiring.
     - Metal4/Metal5 trunk with double width and spacing, coarse gates beside the
       root, each SRAM on its slice's branch.
     - scripts/clock_tree.tcl on the base's CTS and final databases and on
       both ECO revisions, met in run 32 (figures in the README)
   * - R12
     - medium
     - The platform's 40 um macro halo does not fit the gaps beside a 500 um west
       column.
     - West column of about 400 um, gaps of about 80 um, side halos of 20 um at
       most.
     - floorplan check in CI (``make check``), passed in the run of
       .ci/run at 3f4704e (runs/32_eco_rebuild.rst)
   * - S1
     - high
     - A line that no frame of an average wrote is solved from an older average's
       sums and looks valid, with a frame count of 1.
     - The solver compares the tag's average with the pass's. A mismatch sends
       STALE, zero frames and zero results.
     - case=sequence, run 32
   * - S2
     - high
     - A last frame without bin_eof followed by a frame starting at a higher line
       deadlocks input and solver.
     - A taken vector with bin_sof closes the open frame at acceptance, before any
       hold, independent of the counted bit.
     - case=sequence, run 32
   * - S3
     - medium
     - A reference mode written during an average may or may not apply to that
       average's results.
     - Each pass uses the mode latched at the first frame of its own average.
     - case=config, run 32
   * - S4
     - medium
     - AVERAGES, then RUN = 0, then RUN = 1 written back to back during one
       configuration transfer loses the stop.
     - A sticky stop flag travels with the next transfer and is applied before
       the new RUN value.
     - case=run_stop, run 32
   * - R13
     - medium
     - The fine clock gates on the solver's storage make 4,206 flops capture 0.13 to
       0.37 ns after the write registers that feed them directly. Hold slack on
       ideal clocks at the fast corner is 0.23 ns on D and 0.17 ns on the scan
       input, so the late capture can leave it negative.
     - Hold repair at the fast corner after the clock tree, in modes func and
       shift.
     - sign-off hold slack in every mode and corner, met in run 32 on the
       base and both ECO revisions (+0.032 ns at fast on each, README)
   * - R14
     - medium
     - The second gate level adds 0.29 to 0.47 ns and a buffer level on the solver's
       storage, which are already among the latest sinks. The plan gave no
       insertion or skew figure per level.
     - Insertion and skew are measured on every sink of the built tree against
       2.7 ns and 0.6 ns.
     - scripts/clock_tree.tcl on the CTS and final databases. The CTS stage trims
       the tree builder's delay chains and lifts early branches
       (flow/clock_balance.tcl), and the clk pin drives the coarse gates
       directly. Met in run 32 on the base and both ECO revisions (figures
       in the README)
   * - R15
     - medium
     - With test_mode holding the fine gates open, a capture cycle never observes
       their enables, so a stuck enable (one coherence word lost in every third
       line) passes scan.
     - The fine gates take scan_en as their test enable, so capture goes through
       the real enables.
     - RTL of commit 205453b, scripts/scan_shift.sh for the shift itself
       (every chain passes in run 32)
   * - R16
     - low
     - The argument for refilling the intake said that the returns of the line
       after next go to the other buffer. With two buffers they go to the buffer
       still being read.
     - doc/solver.rst gives the ages of the last read of a buffer and of the
       first write of the line after next, which comes later.
     - tests/solver/run.sh, whose read engine returns from four cycles after
       rd_req, as the slices' engine does. It passes on the RTL of 60a48f8
       (runs/28_line_rate.rst). With the intake's g1 forwarding
       removed in a copy of the RTL, the unit bench fails 10 of its 13 case
       groups.
   * - R17
     - medium
     - The solver's coarse gate takes its enable from the solver's own flops, which
       launch at the solver's leaf latency, while the gate sits beside the root.
       With 6.1 ns of arrival on ideal clocks the path fails once the tree's
       latency is added.
     - Judged on the built tree first. If it fails, the enable is registered on
       the free clock beside the gate.
     - clock-gating checks after the clock tree stage. The enables are setup
       checks of the sg13g2_slgcp_1 gates, met in run 32's sign-off runs
       (worst setup +0.200 ns on the base, README). On placement parasitics
       the banks gate's enable missed by 0.40 ns and the lanes gate's by 0.01 ns
       in run 09. On the routed and extracted run 10 all three meet at the slow
       corner in mode func: solver gate 0.44 ns, lanes gate 1.49 ns, banks gate
       3.31 ns (sign-off timing of run 10). On run 12's final layout, with the
       hand-off slow SPEF in OpenSTA, mode func: solver gate 0.52 ns, lanes gate
       1.14 ns, banks gate 3.13 ns
   * - R18
     - high
     - Each slice's read register fed both its own accumulate adders, whose sums
       drive A_DIN, and the solver's return multiplexers in the channel between
       the top and middle rows. In run 14 the placer pulled bank 8's read
       registers up to two channels north of its macro (y of 370 to 869 um
       against a pin edge at 348 um), so its A_DIN nets crossed bank 5's macro:
       -1.57 ns of setup on A_DIN[29], with a 217 fF net behind a buf_1 and a
       293 fF fanout net on the read register's output.
     - Solver reads return through a register of their own in each slice,
       loaded only at the edge after the word reaches the read register
       (return_bank[port][2]), so the read register drives the slice's adders
       and that one register, and the return register can sit toward the
       solver. A first version loaded the return register from A_DOUT, and
       missed by 0.46 ns on run 15's CTS database, since A_DOUT leaves the macro
       7.6 ns after A_CLK at the slow corner (runs/15_closure.rst); the return
       pipeline is now one stage longer, and solver reads return four cycles
       after the request. RTL after the freeze, changed because of run 14's path
       report.
     - tests/banks/run.sh at two, three and four lanes on the RTL of
       60a48f8 (runs/28_line_rate.rst). Bench, coverage, mutants,
       equivalence, size and timing in run 32's sign-off run of the base
   * - R19
     - high
     - The flow estimated wires at every corner with the platform's nominal RC
       figures. On run 19's routed database the slow corner's extraction read
       1.25 times the placement estimates' wire capacitance over all signal
       nets and 1.37 times on nets of 300 to 1,000 um, and the global route's
       estimates put such nets at three quarters of their extracted
       capacitance. The setup miss of 1.82 ns after the detailed route sat on
       five such nets behind buf_2, buf_1, nand2_1 and xnor2_1 drivers, on a
       path the global route's repair had judged well inside -0.73 ns.
     - Estimate RC per corner (flow/set_rc.tcl): at the slow corner 1.25
       times the wire capacitance (and, up to run 24, 1.12 times the
       resistance), in the repair stage and the ECO revisions. The clock tree
       and global route stages keep the platform's figures, with which run
       19's routed database was built; the repair stage judges every net it
       keeps on the extraction.
     - Run 20 took the scaled figures into the clock tree and global route
       stages (runs/20_estimates.rst) and was not routed; they were taken out
       of those stages again. Runs 24 to 26 repair on the extraction with the
       scaled estimates for changed nets (runs/21_repair_stage.rst,
       runs/25_repair_sizing.rst): round 1 of run 26 took setup from -1.80 to
       -0.61 ns, and lost 0.66 ns against its estimates, much of it where the
       round's detailed route routed clock nets again without their rule and
       put rerouted nets beside clock wires. Run 27, with rerouted nets at
       double spacing (runs/27_clock_coupling.rst), met +0.21 ns on the
       estimates in round 1 and read +0.174 ns on round 2's extraction. The
       present base's repair stage read +0.199 ns on its last extraction
       after three rounds (run 30, runs/30_branch_sinks.rst), and those of
       ECO 1 and ECO 2 read +0.218 and +0.201 ns after three rounds in run 32
   * - R20
     - low
     - flow/scan.tcl keeps the first stage of every synchronizer out of the
       scan chains. u_cfg_cdc.u_want_sync.stage1 takes its D through an
       inverter from u_input.cfg_want, which the script does not take for a
       crossing, so it sits in chain 7 (hclk) while its data comes from the
       clk domain.
     - flow/scan.tcl follows a flop's D back through buffers and inverters
       (up to eight cells) before it judges whether the flop is a first stage.
       On run 19's placed database the changed script keeps u_want_sync.stage1
       and u_status_cdc.u_ready_sync.stage1 out as well, so all seven
       synchronizers' first stages and u_cfg_cdc.awake stay out of the chains
       (probe with the script on 3_place.odb, clk 3 and hclk 5 flops out).
     - scripts/check_floorplan.tcl with the changed script on run 19's placed
       database: FAIL, scan chain 7 on hclk: 96 flops, 1 flop of another clock
       or first stage (the check seen to fail on a database stitched before
       the fix). The check passed on every chain in the run of .ci/run at
       3f4704e (runs/32_eco_rebuild.rst). In run 32 scripts/scan_shift.sh
       passed on all eight chains of the base, chain 7 with 95 flops, and
       sign-off's crossings check passed
