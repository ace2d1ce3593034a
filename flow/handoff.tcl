# Parasitics and timing model of the routed block at one corner. Each corner
# runs in a session of its own, because with several corners loaded the
# model of the fast corner takes the slow corner's clock-to-output.
set corner $::env(FRF_CORNER)
set handoff [file normalize $::env(FRF_HANDOFF)]
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

# The extraction rules are nominal. Sign-off takes its max and min RC corners
# as their capacitance times 1.12 and 0.88 with the resistance left nominal,
# and the slow and fast views do the same. With the resistance scaled as
# well, the clock sinks came out up to 62 ps later than sign-off's at the
# slow corner and up to 53 ps earlier at the fast one.
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C capacitance 1.0}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}
set setting [dict get $corners $corner]

read_liberty $libs/sg13g2_stdcell_[dict get $setting stdcell].lib
read_liberty build/flow/lib/${sram}_[dict get $setting sram].lib
read_db $::env(FRF_ODB)

# Parasitics
set spef $handoff/spef/frf_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set factor [dict get $setting capacitance]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $spef
read_spef $spef

# Timing model in mode func with the built tree. The model carries the
# tree's insertion delay, so the clock source latency is taken out.
set ::clock_tree_built 1
source constraints/frf_func.sdc
source flow/handoff_sdc.tcl
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name frf_$corner -cell_name frf $handoff/lib/frf_$corner.lib
report_clock_latency -clocks clk
