# Flow settings from the clock tree on, included by flow/config.mk

# Slow-corner wire capacitance of the flow's estimates against the platform's
# RC figures (flow/set_rc.tcl): run 19's extraction at the slow corner read
# 1.25 times the placement estimates' wire capacitance over all signal nets
# (runs/20_estimates.rst).
export FRF_RC_SLOW_CAP = 1.25

# Clock tree. The coarse gates are moved beside the clk pin first, and the
# SRAM clock pins join their slices' leaves afterwards. The Liberty fanout
# limit of 8 holds on clock nets too, so clusters stay at 8 sinks or fewer.
export PRE_CTS_TCL = $(FRF_FLOW)/clock_root.tcl
export POST_CTS_TCL = $(FRF_FLOW)/cts.tcl
export CTS_CLUSTER_SIZE = 8
# Buffers 450 um apart on the Metal4/Metal5 trunk. At 100 um the solver
# branch was 21 buffers deep, at about 0.13 ns each at the slow corner.
export CTS_BUF_DISTANCE = 450
export SKIP_CTS_REPAIR_TIMING = 1

# Hold repair from the tree on, at both corners, with 0.15 ns in hand. The
# SRAM's write hold on A_DIN is about 1 ns at the slow corner, and run 14 met
# hold with 0.05 ns on estimates but missed by 0.05 ns on the first extraction
# after detailed routing (runs/14_clean_signoff.rst).
export HOLD_SLACK_MARGIN = 0.15
# Delay cell put in front of SRAM input pins that miss hold after the tree
# (flow/cts.tcl), and its delay at the slow corner in ns
export FRF_PIN_HOLD_CELL = sg13g2_dlygate4sd3_1
export FRF_PIN_HOLD_STEP = 0.7
# Setup slack, on placement estimates, that a pin keeps beyond the cell's
# delay. With 0.3 ns, seven of run 16's 980 cells sat on pins that missed setup
# at global route (runs/16_closure.rst).
export FRF_PIN_HOLD_GUARD = 1.5

# Global route. The layer figures and antenna repair are in the hooks, so
# the stock antenna step is off.
export PRE_GLOBAL_ROUTE_TCL = $(FRF_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FRF_FLOW)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
# No antenna round in the route stage's own session: the repair stage after
# it (flow/route_repair.tcl) fixes the antenna nets that are left together
# with the timing and electrical misses, in one detailed route. Run 18's
# antenna round in the route session rerouted the die (15,762 violations in
# its first pass) and then ran on one thread for over two hours
# (runs/18_module_mapping.rst).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed route and fill. Decap cells in the fill list break the kit's
# Metal1 spacing rule (M1.b), so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final. The SRAM layout is merged into the block's GDS. Metal fill is not
# drawn, since USE_FILL is not set, and fill and density are left to the chip
# (doc/integration.rst). FILL_CONFIG, the Makefile's copy of the platform's
# rules without TopMetal2, is there for a fill step and read by none now.
export FILL_CONFIG = $(FRF_ROOT)/build/flow/lib/fill.json

# The final report's static IR analysis is left out: sign-off's ir check
# judges the drop with the chip's feed points (signoff/frf_power.toml), and the
# flow's own analysis fed only its report. Run 19's final report took 12.6
# minutes with it.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(FRF_SRAM).gds

# Repair after detailed routing is a stage of its own on the routed
# database (flow/route_repair.tcl, make repair): bounded rounds of repair of
# the remaining violators, judged on parasitics extracted from routed wires.
# Its detailed routes run with the trunk's non-default rule taken off, as the
# ECO revisions' do (flow/eco_revision.tcl): with the rule on, a detailed
# route in a fresh session left trunk nets open (runs/12_clock_balance.rst).
# Three rounds at most; the stage ends earlier once an extraction finds no
# miss. Run 27's two rounds took 305 antenna nets to 48 and 2, and 37 slew
# and 34 capacitance pins to 9 and 13, then 0 and 2; the stage stopped at its
# bound with those last four (runs/27_clock_coupling.rst).
export FRF_ROUTE_REPAIR_ROUNDS = 3
