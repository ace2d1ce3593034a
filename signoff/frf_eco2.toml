# ECO 2 revision: rejected frames and the REJECTED counter, made on the ECO 1
# revision's final database by flow/eco_revision.tcl
include = ["signoff/frf.limits.toml", "signoff/frf_power.toml", "signoff/frf_common.toml"]
design = "build/eco/eco2/design.json"

[files]
synth = "build/eco/eco2/flow/results/ihp-sg13g2/frf/base/1_2_yosys.v"
odb = "build/eco/eco2/flow/results/ihp-sg13g2/frf/base/6_final.odb"
gds = "build/eco/eco2/flow/results/ihp-sg13g2/frf/base/6_final.gds"

# As for ECO 1, except that the tree gains the 26 new flops as sinks, each on
# an existing leaf of its clock. bin_ovl is read from this revision on, so it
# has no allowance as an unread input.
#
# ECO 2's synthesis again finds u_input.pass_ready_line[9] constant, as the
# base's does, and keeps [10] of the two equal bits
# u_solver.u_output.store_max2[0][10] and [11] (the sign of a 12-bit signed
# maximum and its extension), where ECO 1's netlist kept pass_ready_line[9]
# and [11]. The patch therefore removes those two flops of ECO 1 and adds
# store_max2[0][10] on a clk leaf (1_2_yosys.v of each revision).
[frozen]
start = "build/eco/eco1/flow/results/ihp-sg13g2/frf/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_input.cur_ovl*", "u_input.frame_rejected_q*", "u_input.st_rejected*", "u_status_cdc.held_rejected*",
  "u_status_cdc.st_rejected*", "u_input.pass_ready_line*", "u_solver.u_output.store_max2[0][10]$_DFFE_PP_",
  "u_solver.u_output.store_max2[0][11]$_DFFE_PP_"]
reason = "a functional ECO after netlist freeze: macros, pins, grid and clock tree stay, the new flops join existing clock leaves, and at most 1% of the placed standard cells move (scripts/moved_cells.tcl)"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.held_rejected"]
reason = "the rejected-frame count is held in the core domain with the rest of the status snapshot and copied into the hclk domain only on the synchronized request of the snapshot handshake"
