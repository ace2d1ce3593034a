# Implementation constraints: the func clocks, with test_mode and scan_en
# left free so that placement and repair also see the shift and bypass paths
set frf_clk_period 9.5367
set frf_hclk_period 20.0
source constraints/frf_clocks.sdc
source constraints/frf_ports.sdc
source constraints/frf_sram.sdc

# Test controls change only between patterns, so they share the scan budget
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 3.8 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$fabric -max 3.8 -add_delay $test_controls
set_input_delay {*}$fabric -min 0.0 -add_delay $test_controls

source constraints/frf_crossings.sdc
