# Core and fabric clocks
create_clock -name clk -period $frf_clk_period [get_ports clk]
create_clock -name hclk -period $frf_hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Ideal before the tree, propagated once the flow or sign-off has built it
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
