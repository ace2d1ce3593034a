# ECO 1 revision: round-half-even products, made on the base revision's
# final database by flow/eco_revision.tcl
include = ["signoff/frf.limits.toml", "signoff/frf_power.toml", "signoff/frf_common.toml"]
design = "build/eco/eco1/design.json"

[files]
synth = "build/eco/eco1/flow/results/ihp-sg13g2/frf/base/1_2_yosys.v"
odb = "build/eco/eco1/flow/results/ihp-sg13g2/frf/base/6_final.odb"
gds = "build/eco/eco1/flow/results/ihp-sg13g2/frf/base/6_final.gds"

# The ECO adds and removes logic cells and routes their nets again, so the
# netlist, the placement and the signal layers change. Ports, pin shapes and
# their order, the outline and the clock tree stay. The power grid and its
# fill on TopMetal1 stay too, since no signal is routed above Metal5.
#
# ECO 1 adds no register, but the synthesis of its RTL keeps
# u_input.pass_ready_line[9], which the base's synthesis found constant and
# removed. The flop comes back on a clk leaf, so that the ECO netlist and the
# final one keep the same registers.
#
# Bits 10 and 11 of u_solver.u_output.store_max2[0] hold the same value (the
# sign of a 12-bit signed maximum and its extension), and synthesis keeps one
# register for the two: the base's netlist of 60a48f8 keeps [10], ECO 1's
# keeps [11]. The patch therefore removes one flop and adds the other on a
# clk leaf.
[frozen]
start = "build/flow/results/ihp-sg13g2/frf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_input.pass_ready_line*", "u_solver.u_output.store_max2[0][10]$_DFFE_PP_", "u_solver.u_output.store_max2[0][11]$_DFFE_PP_"]
reason = "a functional ECO after netlist freeze: macros, pins, grid and clock tree stay, and at most 1% of the placed standard cells move (scripts/moved_cells.tcl)"

[[allow]]
what = "unread_input"
names = ["bin_ovl"]
reason = "the front end's overload flag, which this revision still ignores and the second ECO uses"
