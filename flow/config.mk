export DESIGN_NAME = frf
export DESIGN_NICKNAME = frf
export PLATFORM = ihp-sg13g2

FRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FRF_FLOW := $(FRF_ROOT)/flow

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FRF_ROOT)/rtl/frf_pkg.sv \
  $(filter-out %/frf_pkg.sv,$(sort $(wildcard $(FRF_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FRF_ROOT)/constraints/frf_flow.sdc
export FRF_SDC = $(SDC_FILE)
export ABC_AREA = 1
# Booth-encoded multipliers: 91,751 logic cells against 97,490 with the plain
# array, so the netlist stays under 1.5 x the specification's 64,000 (runs/06_booth_gaps.rst)
export SYNTH_ARGS = -booth
export ABC_CLOCK_PERIOD_IN_PS = 9536.7
export REMOVE_ABC_BUFFERS = 1
# ABC maps the bank slices on their own, and the netlist is flattened after
# it (flow/synth.tcl): flat, ABC relaxed their accumulate adders to the depth
# of the solver's deepest cone (runs/18_module_mapping.rst)
export SYNTH_SCRIPT = $(FRF_FLOW)/synth.tcl
export FRF_SYNTH_KEEP = frf_bank$$*

# SRAM macro and corners. The Liberty views are run-time copies made by the
# top Makefile, with A_DOUT's max_capacitance written in pF.
FRF_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
FRF_SRAM_LIBS = $(FRF_ROOT)/build/flow/lib
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FRF_SRAM).lef
export ADDITIONAL_LIBS = $(FRF_SRAM_LIBS)/$(FRF_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(FRF_SRAM_LIBS)/$(FRF_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(FRF_SRAM_LIBS)/$(FRF_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FRF_SRAM_LIBS)/$(FRF_SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast
# Slew and capacitance repair at every stage with 20% in hand: run 14's
# extracted design had 81 slew and 17 capacitance pins over their limits at the
# slow corner, on nets whose routed wires came out longer than the estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Floorplan: the core is sized from the synthesized area in the first hook
export FRF_UTILIZATION = 0.46
export FRF_ASPECT_RATIO = 1.3
# Outline of the RTL freeze (runs/outline.rst), held for later netlists
export FRF_CORE_SIZE = 3380.64 2600.64
export FRF_CORE_MARGIN = 10
export FRF_MACRO = $(FRF_SRAM)
export FRF_MACRO_HALO = 10
# Channels widened from the planned 100 um: with free gaps, run 06 still
# overflowed by 3,219 edges, mostly horizontal Metal3 and Metal5 where the gaps
# cross the channel between the top and middle rows (runs/06_booth_gaps.rst)
export FRF_MACRO_CHANNEL = 140
# Column gaps widened from the planned 80 um: the first placement overflowed by
# 17,573 global-route edges, mostly vertical Metal2/Metal4 between macro rows,
# and 140 um gaps brought that to 5,648 in trials (runs/02_two_lanes.rst). With
# the gaps still filled with logic, run 05 overflowed by 7,980 edges, mostly
# vertical wires forced over the top row of macros, so the gaps are now 180 um
# and kept free of cells by soft blockages (runs/05_clock_gates.rst)
export FRF_MACRO_GAP = 180
# The gap blockages reach this far north of the array, over the gap mouths
export FRF_GAP_MOUTH = 60
export PRE_FLOORPLAN_TCL = $(FRF_FLOW)/core_size.tcl
export FOOTPRINT_TCL = $(FRF_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(FRF_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FRF_FLOW)/floorplan.tcl
export PDN_TCL = $(FRF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FRF_FLOW)/pdn_check.tcl
export MAKE_TRACKS = $(FRF_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(FRF_FLOW)/fastroute.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FRF_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FRF_FLOW)/place_check.tcl

# Clock tree and later stages, kept apart so that a change there does not
# restart synthesis
include $(FRF_FLOW)/back_end.mk
