# Judge the placed block: timing in mode func at the slow corner, a global
# routing estimate and a picture of the placement
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set reports [file normalize $::env(FRF_REPORTS)]
file mkdir $reports
read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FRF_ODB)
read_sdc constraints/frf_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Timing
report_tns > $reports/timing.rpt
report_wns >> $reports/timing.rpt
foreach group {clk hclk} {
  report_checks -path_group $group -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/timing.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/timing.rpt
report_design_area >> $reports/timing.rpt

# Routing estimate with the global router's later layer settings
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.05
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/congestion.rpt -verbose

# Pictures
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  save_image -resolution 3 $reports/placement.png
" false
