# Mode func: core at 104.8576 MHz, fabric at 50 MHz
set frf_clk_period 9.5367
set frf_hclk_period 20.0
source constraints/frf_clocks.sdc

# Functional mode: the test controller holds test_mode low, so the clock
# gates follow their enables and resets come through the synchronizer
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en is held low, so every flop takes its D input
set_case_analysis 0 [get_ports scan_en]

source constraints/frf_ports.sdc
source constraints/frf_sram.sdc
source constraints/frf_crossings.sdc
