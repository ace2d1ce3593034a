# Mode capture: both clocks at 25 MHz from the tester
set frf_clk_period 40.0
set frf_hclk_period 40.0
source constraints/frf_clocks.sdc

# Capture: test_mode holds the clock gates open and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# Capture: scan_en is low, so every flop takes its functional D input
set_case_analysis 0 [get_ports scan_en]

source constraints/frf_ports.sdc
source constraints/frf_sram.sdc
source constraints/frf_crossings.sdc
