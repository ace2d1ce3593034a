# Crossings between clk and hclk. The synchronizers and the held-data
# handshakes need the skew between bits to stay within one period of the
# faster clock, so the paths keep that bound instead of being cut.
set crossing_bound [expr {min($frf_clk_period, $frf_hclk_period)}]

# clk to hclk: status snapshot and synchronizer inputs, bounded, not cut
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk: configuration handshake and synchronizer inputs, bounded, not cut
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asserted asynchronously and released through a synchronizer, so
# its assertion only needs to reach every reset pin within one core period
set_max_delay $frf_clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: asynchronous, so it has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
