Run 15: readings of run 14, a return register, and global route
================================================================

Run 15 is ``make cts`` and then ``make grt``, both at ``NUM_CORES=14``, in the
working checkout at commit b6b7367 (RTL of 76bb9db). It started at 13:30 and
stopped by design after the global route stage (15:09). The paths it showed
decided the changes of run 16, so it was not routed.

Readings of run 14
------------------

Each of these was read from run 14's databases and reports (runs/14_clean_signoff.rst)
with openroad probe scripts that are not part of the flow.

*Setup into A_DIN.* The placed and routed database puts bank 8's 128 read-data
register cells at y = 370 to 869 um, while its macro's pin edge is at y = 348 um
and the next macro row (bank 5) spans y = 488 to 824 um. ``rdata[5]`` sits at
(2649, 858) um, in the channel north of bank 5. Its output buffer ``fanout67671``
(buf_1, 293 fF) drives both the slice's adder and four AND-OR cells of the
return multiplexers at x = 1672 to 1684 um, y = 903 to 915 um. The adder's last
gate (``_278542_``, at (2796, 896) um) reaches A_DIN[29] through ``wire67465``,
a buf_1 driving 217 fF (1.05 ns), across bank 5's macro. The placer pulled the read
register and its adder cone toward the return multiplexers. This is the cause of
the -1.57 ns.

*Hold into A_DIN.* In the worst hold path (bank 3, A_DIN[0], slow corner), the
data leaves ``rdata[0]`` at 2.093 ns and reaches the pin at 2.914 ns, through one
nand2, one xnor2 and a buffer. The macro's hold requirement is 0.917 ns, and its
A_CLK arrives at 2.354 ns (0.19 ns back after reconvergence pessimism), so the
required time is 3.128 ns and the slack is -0.214 ns.

*Clock arrivals in the slices.* These feed both readings above. In bank 8's setup
path, A_CLK is captured at 2.005 ns after the edge, while the launching read
register's clock arrives at 2.273 ns. The macro is clocked 0.27 ns early: that
costs A_DIN setup and gives the same to the read path (A_CLK to A_DOUT to the
read register) and to A_DIN hold. In bank 3's hold path the macro is clocked 0.26
ns after the read register, which costs A_DIN hold. The balance in flow/cts.tcl
hangs each SRAM clock pin on the nearest leaf of its own slice with room under
the fanout limit, but it does not match that leaf's arrival to the slice's
registers.

*Port hold.* Run 14's probe read -1.72 ns of hold at slow on ``bin_data[213]``.
Two sessions on run 14's final database with the hand-off slow SPEF and
constraints/frf_func.sdc show why (probe porthold.tcl):

- With ``::clock_tree_built`` unset, ``at_mean_arrival`` returns only
  ``-clock clk``, so the input budget counts from the clock port's edge. The
  register's clock arrives 2.350 ns later, so hold reads -1.722 ns.
- With ``::clock_tree_built 1``, as sign-off and the flow set it, the budget
  counts from the reference register's clock pin (2.153 ns). The same path then
  has +0.431 ns, and the worst hold in that session is the A_DIN path at -0.22 ns.

The probe had read the constraints before setting the variable. Any timing
session that is meant to reproduce sign-off's port figures has to set it before
the SDC is read. The hand-off SDC is a task of its own; it must stand alone
without ``/opt/signoff/sdc.tcl``.

*The A_DOUT capacitance limit.* The SRAM Liberty files under the flow's platform
(``platforms/ihp-sg13g2/lib``) give ``max_capacitance : "6.4e-14"`` on A_DOUT.
That is a value in farads, in a library whose ``capacitive_load_unit`` is 1 pF, so
any Liberty reader takes it as 6.4e-14 pF. The kit's own files
(``libs.ref/sg13g2_sram/lib``) give 0.064, which is 64 fF, and a diff of the two
slow-corner files shows that line as their only difference. No reader converts
anything, so it is not a fault of the sign-off command's timer. The sign-off run's
Liberty copy for the macro holds 0.064. The comments in the Makefile, in
constraints/frf_sram.sdc and in the ``[[timing.macro_pin]]`` reason now say this.
The SDC comment takes effect with the next clean rebuild.

The RTL change
--------------

Each slice gained a return register for the solver's read bus, loaded only at
the edge that brings a solver read's word (``return_bank[port][1]``). The read
register now feeds only its slice's adders and, in the tag bank, the sequencer's
tag input (commit 76bb9db, design review R18). The following passed on this RTL:

- tests/banks/run.sh at LANES = 2, three seeds.
- ``signoff run --only bench,size,coverage,mutants,design``: bench 15 of 15,
  lines and branches covered, mutants passed with the same five survivors as
  run 14's, size 2 of 2.

At the floorplan the netlist has 1,722,786 um2 of cells (scan flops counted),
against 1,669,996 um2 at the freeze. The core is now held at the freeze's
3,380.64 x 2,600.64 um (FRF_CORE_SIZE, flow/core_size.tcl), and the cells and
macros fill 46.61% of it (FLW-0712).

Other flow changes in b6b7367
-----------------------------

- The soft blockages over the column gaps reach 60 um north of the array
  (FRF_GAP_MOUTH).
- Slew and capacitance repair has margins of 20%.
- Hold repair from the tree on has a margin of 0.15 ns.
- Antenna repair at global route uses a ratio margin of 70%.
- One antenna round is allowed after detailed routing
  (MAX_REPAIR_ANTENNAS_ITER_DRT = 1).
- The route repair repairs only the classes that miss, with one antenna round.

Placement and clock tree
------------------------

Global placement took 1,908 s, against about 13 minutes in run 14, because the
three global-route experiments below ran beside it. The read registers now sit
in their own channels (median y of bank 8's: 407 um). The return registers were
pulled toward the solver: median y of 1,343 um for bank 4 (pin edge at 824 um),
and up to 1,415 um for bank 6.

The CTS stage balanced the sinks to 1.969 to 2.432 ns on placement estimates. Its
repair ended at -0.49 ns setup (TNS -10.78 ns) with hold +0.15 ns. The two worst
paths on the CTS database (probe cts_path2.tcl, func SDC, slow corner, placement
parasitics):

- Bank 0's A_DIN[31], -0.49 ns, starts at bank 1's ``replace_q``. Synthesis
  merged the replace flags of banks 0 and 1, which have the same schedule, so one
  flop drives both slices' adders through three buffers (1.4 ns). Hold repair
  had put three delay cells (dlygate4sd3_1, 0.63 to 0.70 ns each) into the
  carry chain that the long sums share.
- Bank 8's ``return_data[17]``, -0.46 ns. A_CLK to A_DOUT takes 7.607 ns at the
  slow corner. After it come 0.83 ns of wire buffers to the register, placed
  toward the solver, and 0.73 ns of the load multiplexer (nor2, a21oi) in front
  of it. A register that takes A_DOUT has no room for a multiplexer and a wire:
  the read register takes it with no logic in front for this reason.

Global route
------------

At the layer adjustments of flow/global_route.tcl (Metal2 0.2, Metal3 to Metal5
0.05), global route ended with no overflow. Usage was 24.5% on Metal2, 28.1% on
Metal3, 5.0% on Metal4 and 7.2% on Metal5. Stage times:

- pin access: 262 s
- routing: 105 s
- design repair: 465 s
- timing repair: 1,175 s, ending at -0.468 ns on 162 endpoints (flow SDC)
- antenna repair: 63 s, 404 nets found and 193 diodes inserted in two passes

A probe on 5_1_grt.odb (probe grt_paths.tcl: func SDC, global-route parasitics,
slow and fast corners loaded) reads setup -1.24 ns (TNS -63.7 ns) and hold
+0.13 ns. Its worst path is bank 0's A_DIN[42]:

- It starts at the merged ``replace_q`` and passes two hold delay cells.
- It then runs through 40 ``rebuffer`` buf_1 cells in series, about 6 ns, all
  within 30 um of bank 0's adder gates.
- There are 530 ``rebuffer`` cells in the database, most of them from this
  stage's setup repair (509 insertions).

This is the chain that ``signoff help closing`` warns of, and it is the reason
the setup repair at global route is now run without the rebuffer move. The next
endpoints are bank 6's return registers (-0.33 to -0.47 ns) and one solver
multiplier (-0.33 ns).

Layer adjustments tried on run 14's database
--------------------------------------------

While run 15 placed, three global routes of run 14's CTS database (probe
grt_exp.tcl, four threads each, no timing loaded) tried higher adjustments
(Metal2 / Metal3 / Metal4-5):

- a: 0.5 / 0.35 / 0.15
- b: 0.65 / 0.5 / 0.15
- c: 0.4 / 0.25 / 0.1

None removed its overflow: they were still in their extra iterations after 42,
38 and 61 of them. Run c had started a second series after giving up the
trunk's non-default rule (GRT-0273). They were stopped at about 14:25, about 30
minutes in. No overflow figure was printed, so these runs only show that the
present floorplan does not route at these figures without overflow. The
adjustments stay at 0.2 and 0.05. Wider gaps and channels inside the fixed
outline remain untried.

Changes for run 16
------------------

The following are on the branch tested as run 16 (runs/16_closure.rst):

- The return register takes the read register's word a cycle later. The return
  pipeline is one stage longer, and the solver's reads return four cycles after
  the request instead of three. The bench passed 15 of 15, with coverage and
  mutants, and tests/banks/run.sh passed.
- Delay cells (dlygate4sd3_1) go in front of each SRAM input pin whose hold slack
  after the tree is under the margin, where the pin's setup slack can take one.
  repair_timing then repairs what is left. A trial on run 15's CTS database with
  a 0.3 ns margin inserted 302 cells, left 129 pins to repair_timing, and did not
  change the worst setup slack (-0.62 ns with the flow SDC).
- The global route's setup repair runs without the rebuffer move.
