Integration notes
=================

ERGENE-FRF is delivered as one flat hard block of 3,400.64 x 2,620.64 um with a
single supply pair. Its supply pins are the VDD and VSS straps on TopMetal1, and its
signal pins sit on the west edge (Metal3) and the north edge (Metal2). Signal wires
stay on Metal1 to Metal5, and the block draws nothing on TopMetal2, so the chip can
route over the block and lay its power grid there. What the ports do is specified in
the ERGENE-FRF interface.

The pin and strap figures below were read with OpenROAD (ports as dbBTerms with
their dbBPin boxes, supplies as special wires) from run 19's routed database, the
route stage's 5_2_route.odb (runs/19_route_stage.rst). Pins and supply straps are
made at the floorplan, and the floorplan database of the same run gives the same
figures. So does the floorplan database that ``make`` builds at commit 3d6b169,
whose floorplan inputs are those of the signed-off layout: every pin centre in
the tables, and 67 TopMetal1 straps per net. Coordinates are in um from the lower-left corner of the
die.

Pins
----

flow/pins.tcl spreads each group of ports evenly over a fixed part of its edge
(given below as a fraction of the edge's length), in the order in which the tables
list them. A bus starts with bit 0 at the south end of the west edge or the west end
of the north edge, and groups follow each other without interleaving. The bins face
the lanes in the west column with the test ports below them. Results and AHB share
the north edge with the clocks and resets at its middle, next to the clock root.
Each pin is put on a routing track (0.42 um apart in y and 0.48 um in x,
flow/tracks.tcl), so the steps within a group differ by one track. Every pin is 0.2
um wide and reaches 0.9 um into the die. There are 288 pins on the west edge, 164 on
the north edge and none on the other two. The pitch and the part of the edge are
given on the first row of each group.

.. list-table:: West edge, x = 0, Metal3 (y of the pin centre)
   :header-rows: 1
   :widths: 30 8 22 20 20

   * - Ports
     - Dir
     - Span (um)
     - Pitch (um)
     - Part of the edge
   * - test_mode
     - in
     - 58.38
     - 11.34 to 11.76
     - 0.02 to 0.10
   * - scan_en
     - in
     - 69.72
     -
     -
   * - scan_in[0] to [7]
     - in
     - 81.48 to 162.96
     -
     -
   * - scan_out[0] to [7]
     - out
     - 174.72 to 256.20
     -
     -
   * - bin_data[0] to [255]
     - in
     - 397.32 to 2,451.54
     - 7.98 to 8.40
     - 0.15 to 0.98
   * - bin_line[0] to [8]
     - in
     - 2,459.52 to 2,523.78
     -
     -
   * - bin_sof, bin_eof, bin_ovl, bin_valid
     - in
     - 2,532.18 to 2,556.12
     -
     -
   * - bin_ready
     - out
     - 2,564.10
     -
     -

.. list-table:: North edge, y = 2,620.64, Metal2 (x of the pin centre)
   :header-rows: 1
   :widths: 30 8 22 20 20

   * - Ports
     - Dir
     - Span (um)
     - Pitch (um)
     - Part of the edge
   * - res_data[0] to [63]
     - out
     - 180.00 to 1,459.20
     - 20.16 to 20.64
     - 0.05 to 0.45
   * - res_last
     - out
     - 1,479.36
     -
     -
   * - res_ready
     - in
     - 1,500.00
     -
     -
   * - res_valid
     - out
     - 1,520.16
     -
     -
   * - clk, rst_n, hclk, ahb_hresetn
     - in
     - 1,623.84, 1,674.72, 1,725.60, 1,776.96
     - 50.88 to 51.36
     - 0.47 to 0.53
   * - ahb_addr[0] to [11]
     - in
     - 1,877.76 to 2,038.56
     - 14.40 to 14.88
     - 0.55 to 0.95
   * - ahb_burst[0] to [2], ahb_prot[0] to [3]
     - in
     - 2,052.96 to 2,140.80
     -
     -
   * - ahb_rdata[0] to [31]
     - out
     - 2,155.68 to 2,608.80
     -
     -
   * - ahb_ready
     - in
     - 2,623.68
     -
     -
   * - ahb_readyout, ahb_resp
     - out
     - 2,638.08, 2,652.96
     -
     -
   * - ahb_sel, ahb_size[0] to [2], ahb_trans[0] to [1]
     - in
     - 2,667.36 to 2,740.80
     -
     -
   * - ahb_wdata[0] to [31], ahb_write
     - in
     - 2,755.20 to 3,223.20
     -
     -

Port timing
-----------

Port timing assumes the budgets of the specification, counted from the mean clock
arrival at the block's registers. An input budget is the latest arrival at the pin
after the clock edge reaches those registers, and an output budget is what the chip
keeps from the pin to its own capturing register. Every budget has a minimum delay
of 0 ns (constraints/frf_ports.sdc).

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
   * - bin_*
     - clk
     - 3.8
     - 3.8
   * - res_*
     - clk
     - 5.2
     - 5.2
   * - ahb_*, ahb_hresetn included
     - hclk
     - 9.0
     - 10.0
   * - scan_in[0] to [6], scan_out[0] to [6]
     - clk
     - 3.8
     - 3.8
   * - scan_in[7], scan_out[7]
     - hclk
     - 3.8
     - 3.8

Every input, clocks included, is timed as driven by an sg13g2_buf_4, and every
output with a 10 fF load. A weaker driver or a larger load needs the block timed
again with the hand-off views. ahb_readyout is tied high and ahb_resp low, since
the slave has no wait states and never answers ERROR. The block does not read
bin_ovl (used by ECO 2), ahb_addr[1:0], ahb_trans[0], ahb_burst, ahb_prot and
ahb_wdata[31:8] (signoff/frf.toml and signoff/frf_common.toml list them).

Supplies
--------

VDD feeds the standard cells and both supplies of the SRAMs (VDD! and VDDARRAY!),
and VSS their grounds (flow/pdn.tcl). Inside the block, Metal1 rails follow the
rows, Metal5 straps run east-west (2.2 um wide, 75.6 um pitch per net), a Metal5
grid at a 20 um pitch crosses the SRAMs' Metal4 supply pins, and the TopMetal1
straps run north-south over the whole core. Those TopMetal1 straps are the supply
pins.

.. list-table:: Supply pins (TopMetal1, north-south)
   :header-rows: 1
   :widths: 10 10 12 30 12 26

   * - Net
     - Straps
     - Width (um)
     - x of the first and last (um)
     - Pitch (um)
     - y extent (um)
   * - VDD
     - 67
     - 2.2
     - 47.88 to 3,374.28
     - 50.4
     - 11.12 to 2,608.83
   * - VSS
     - 67
     - 2.2
     - 22.68 to 3,349.08
     - 50.4
     - 10.71 to 2,608.42

The chip supplies VDD at 1.2 V nominal. The hand-off views cover 1.08 V at 125 C,
1.2 V at 25 C and 1.32 V at the fast corner. The chip's TopMetal2 grid is assumed to
be horizontal straps at a 75.6 um pitch per net, VDD at y = 13.6 + 75.6 k (35
straps up to 2,584.0) and VSS half a pitch higher at y = 51.4 + 75.6 k (34 straps
up to 2,546.2), each joined by vias to every TopMetal1 strap of its own net that it
crosses. Those crossings are the feed points of the static IR-drop check, 2,345 for
VDD and 2,278 for VSS in signoff/frf_power.toml, written from the floorplan by
``make power-sources`` (scripts/power_sources.tcl). The file's 67 strap positions
per net match the straps of run 19's database.

The check takes each feed point as ideal and judges the drop at the workload's power
against 3% per rail (36 mV at 1.2 V). Its result is in the README's table, for the
layout that the table names. The drop of the chip's own grid adds to the block's,
so the chip's budget has to leave the block its share. A grid with another
pitch or offset needs new feed points (the pitch and offsets in
scripts/power_sources.tcl, then ``make power-sources``) and the IR-drop check run
again. Neighbouring VDD and VSS straps of the assumed grid are 37.8 um apart centre
to centre, so straps up to 32.8 um wide keep the 5 um that the kit's TM2.bR asks
between wide TopMetal2 lines.

Clocks and resets
-----------------

clk and hclk are asynchronous, and the block assumes no relation of frequency or
phase between them. Every crossing goes through frf_sync or a handshake with held
data, bounded in the constraints by the shorter period without a hold check
(constraints/frf_crossings.sdc). All flops use the rising edge, and the constraints
take a 50% duty cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Period in func
     - Shift, capture
   * - clk
     - 9.5367 ns (104.8576 MHz)
     - 40 ns
   * - hclk
     - 20 ns (50 MHz)
     - 40 ns

scripts/clock_tree.tcl measures the insertion delay and skew of each clock at the
slow corner on the extracted final database. The README's table gives those of clk
for the layout that it names, and it records no hclk figure. The Liberty views are
written from the same database and carry its trees, and the port budgets above
count from the registers at the end of these trees.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Behaviour
   * - rst_n
     - 4 clk cycles
     - Asserted asynchronously at any time. Released through frf_reset_sync, two
       flops on clk, so the core leaves reset at the second rising edge of clk
       after the release (one later if the release comes too close to an edge).
       The tag sweep then holds bin_ready low for 512 cycles.
   * - ahb_hresetn
     - 2 hclk cycles
     - Asserted asynchronously and released synchronously to hclk, as AHB-Lite
       requires. It reaches the AHB flops directly, so its release is timed as an
       AHB input with the 9 ns budget.

The minima are those of the interface specification (section Resets), and the
testbench applies both at those lengths with their clocks running. Each reset
clears only its own domain, and the two may be asserted and released in any order.
Inside the block the paths from rst_n are bounded at one core period without a hold
check (constraints/frf_crossings.sdc), so the chip gives rst_n no timing relation to
either clock.

Test and scan
-------------

Scan has eight chains, 0 to 6 on clk and 7 on hclk, so no chain crosses a clock.
In functional use test_mode and scan_en are tied low, as the func constraints and
the testbench hold them.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Port
     - Function
     - Functional use
   * - test_mode
     - Forces the coarse clock gates open and bypasses the rst_n synchronizer
     - Tied low
   * - scan_en
     - Selects the scan input of every scan flop and forces the solver's own
       clock gates open
     - Tied low
   * - scan_in[7:0]
     - Chain inputs, each through a buffer at its pin
     - Tied low (not read while scan_en is low)
   * - scan_out[7:0]
     - Chain outputs, each driven by its chain's last flop through a buffer
     - Left open or taken to a test multiplexer (they toggle with the function)

.. list-table:: Modes (constraints/frf_func.sdc, frf_shift.sdc, frf_capture.sdc)
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk and hclk
   * - func
     - 0
     - 0
     - 9.5367 ns and 20 ns
   * - shift
     - 1
     - 1
     - 40 ns each, from the tester
   * - capture
     - 1
     - 0
     - 40 ns each, from the tester

In both test modes test_mode takes rst_n straight to the core's reset pins. The
tester holds rst_n and ahb_hresetn high while shifting, and changes rst_n in capture
only with the clocks stopped. Both clocks must run during a shift, since chain 7 is
on hclk.

Every flop is in a scan chain except eight: the first stages of the seven
synchronizers and u_cfg_cdc.awake, whose D input is a constant. flow/scan.tcl finds
a first stage by following the flop's D input back through buffers and inverters,
so u_cfg_cdc.u_want_sync.stage1, whose D comes from u_input.cfg_want through an
inverter, stays out as well. scripts/scan_shift.sh shifts through every chain of
the final database. The README's table gives its result and the length of each
chain for the layout that the table names.

SRAM tie-offs
-------------

The nine RM_IHPSG13_1P_1024x64_c2_bm_bist macros are reached only through
frf_sram, which ties their BIST port inactive. The chip has no access to it, and
the macros are not in the scan chains.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
   * - A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
     - 0
   * - A_BIST_ADDR[9:0], A_BIST_DIN[63:0], A_BIST_BM[63:0]
     - all 0
   * - A_BM[63:0] (functional bit mask)
     - all 1, so every write writes the whole word
   * - A_DLY
     - 1, as the macro's datasheet asks

Metal fill and density
----------------------

The block's GDS carries no metal fill on any layer. The flow's fill step draws
metal fill only when USE_FILL is set, which the project does not do, so the step
copies the routed database (runs/10_route.rst). FILL_CONFIG in flow/back_end.mk
names the Makefile's copy of the platform's fill rules without TopMetal2, and the
comment above it speaks of fill on Metal1 to TopMetal1. The installed flow reads
that file only in the fill step that does not run, and its GDS merge ignores it, so
neither has any effect as the flow stands. The rows are filled with plain filler
cells (sg13g2_fill_1 to sg13g2_fill_8). The sign-off run checks the kit's main DRC
rules and not density. The chip therefore fills every layer from Metal1 to
TopMetal2 over the block and checks density there.

Hand-off views
--------------

``make handoff`` builds build/handoff from the final database (6_final.odb) and
GDS. The Liberty and SPEF views are written for each corner in an openroad session
of its own, because with several corners loaded the model of the fast corner took
the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 36 42 22

   * - File
     - Content
     - Written by
   * - frf.gds
     - The block with the SRAM layout merged in, without metal fill
     - the final stage, copied
   * - frf.lef
     - Abstract with pins and obstructions, from write_abstract_lef
       -bloat_occupied_layers
     - flow/abstract.tcl
   * - frf.v
     - Netlist of the final database with its antenna diodes, without fill
       and decap cells
     - flow/abstract.tcl
   * - lib/frf_CORNER.lib
     - Timing model in mode func with the built clock tree
     - flow/handoff.tcl
   * - spef/frf_CORNER.spef
     - Parasitics extracted with the kit's OpenRCX rules
     - flow/handoff.tcl
   * - sdc/frf_MODE_CORNER.sdc
     - Stand-alone constraints of modes func, shift and capture
     - flow/handoff_sdc.tcl

.. list-table:: Corners
   :header-rows: 1

   * - CORNER
     - Standard cells
     - SRAM
     - Capacitance scale
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - 1.0
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 0.88

The extraction rules are nominal. As in sign-off, the slow and fast corners scale
their capacitance and keep the nominal resistance. The netlist keeps the antenna
diodes because the SPEF's RC trees run through their pins.

The Liberty model is written with the clock source latency set to zero, so the
tree's insertion delay is inside the model. It is written with test_mode and
scan_en held low, so the test modes are timed with the netlist, the corner's SPEF
and the shift or capture constraints.

Each mode's SDC is written as one file per corner, with the files it sources inlined
and without the sign-off command's helper. The ports' budgets are resolved in that
corner's session. While the func constraints are read with the built tree,
at_mean_arrival picks the register clock pin whose arrival lies nearest the mean,
and the writer puts that pin in place of the call, as ``-clock clk -reference_pin
[get_pins {PIN}]``. The shift and capture files use the pins picked in mode func.
Each file sets ``::clock_tree_built`` first, so its clocks are propagated, and it is
Tcl (variables and procs), read by OpenSTA and OpenROAD. A plain OpenSTA session
with frf.v, the corner's Liberty of the cells and the SRAM, its SPEF and one of
these files is meant to time the ports as sign-off does. The SRAM Liberty must give
A_DOUT a maximum capacitance of 0.064 pF, as the kit's own files and the Makefile's
copies in build/flow/lib do, since the flow platform's copies give a figure in
farads that no net meets.

``scripts/handoff_sdc.sh HANDOFF SIGNOFF_OUT MODE CORNER`` runs that session and
compares it with a sign-off run's facts. Every endpoint whose worst path starts at
an input port or ends at an output port must agree within 1 ps. ``make signoff``
runs it in every mode at the slow and fast corners on the views of the final
database, and the README (Status) gives the result for the layout that its table
names.

``make eco1`` and ``make eco2`` write the same views of the ECO revisions to
build/handoff/eco1 and build/handoff/eco2 (ECO revisions: build and checks).

Open points
-----------

* The repository does not fix the chip's share of the IR drop, nor the width of
  the chip's TopMetal2 straps.
* Metal fill and density are left to the chip, and the block's own fill is not
  settled.
* The SRAMs have no test path from the chip, and the repository gives no memory
  test for them.
* The interface specification gives the reset minima in clock cycles, and the
  testbench applies them with both clocks running. Whether a clock may be stopped
  during a reset is not specified or simulated.
