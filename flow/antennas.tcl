# Antenna repair on the global routes. With a ratio margin of 30%, run 14's
# detailed route still found 274 nets over the rule and took five repair rounds,
# each with its own detailed route (runs/14_clean_signoff.rst). With 70%, run
# 16's detailed route still found 318 nets and left 36 after one round
# (runs/16_closure.rst). Run 18's repair fixed most nets with jumpers (406
# jumpers on 352 of 463 nets, 266 diodes), which are layer changes in the
# global routes alone; only diodes are inserted here, since a diode serves
# whatever the wires become. That did not change what the detailed route
# finds: run 19's found 295 nets against run 18's 290, most over the
# cumulative ratio on Metal3 (runs/19_route_stage.rst). The repair stage
# fixes those on the routed wires (flow/route_repair.tcl).
#
# The diodes are legalized among the placed cells, and every cell that drives
# a clock net stays where it is while they are: in a first try the
# legalization moved 1,230 cells, among them trunk and leaf buffers, and the
# incremental global route then took clknet_8_139__leaf_solver_clk_trunk_regs
# round a detour (34 guides to 70, 0.22 to 0.36 pF), which put one leaf
# 0.48 ns late and gave hold -0.32 ns at the fast corner in u_det
# (runs/19_route_stage.rst).
source $::env(FRF_FLOW)/hold_clock_cells.tcl
set held_clock_cells [frf_hold_clock_cells]
repair_antennas -iterations 5 -ratio_margin 70 -diode_only
frf_release_cells $held_clock_cells
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
