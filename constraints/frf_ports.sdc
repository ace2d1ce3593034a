# Boundary drive and load, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc frf_inputs {pattern} {
  return [get_ports $pattern -filter "direction == input"]
}

proc frf_outputs {pattern} {
  return [get_ports $pattern -filter "direction == output"]
}

# Bin stream from the FFT engine
set_input_delay {*}$core -max 3.8 [frf_inputs bin_*]
set_input_delay {*}$core -min 0.0 [frf_inputs bin_*]
set_output_delay {*}$core -max 3.8 [frf_outputs bin_*]
set_output_delay {*}$core -min 0.0 [frf_outputs bin_*]

# Result stream to the fabric
set_input_delay {*}$core -max 5.2 [frf_inputs res_*]
set_input_delay {*}$core -min 0.0 [frf_inputs res_*]
set_output_delay {*}$core -max 5.2 [frf_outputs res_*]
set_output_delay {*}$core -min 0.0 [frf_outputs res_*]

# AHB-Lite slave, ahb_hresetn included
set_input_delay {*}$fabric -max 9.0 [frf_inputs ahb_*]
set_input_delay {*}$fabric -min 0.0 [frf_inputs ahb_*]
set_output_delay {*}$fabric -max 10.0 [frf_outputs ahb_*]
set_output_delay {*}$fabric -min 0.0 [frf_outputs ahb_*]

# Scan chains 0 to 6 run on clk and chain 7 on hclk. The tester gives them
# the bin stream's budget.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_scan [get_ports {scan_in[7]}]
set_input_delay {*}$core -max 3.8 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_input_delay {*}$fabric -max 3.8 $fabric_scan
set_input_delay {*}$fabric -min 0.0 $fabric_scan

set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan [get_ports {scan_out[7]}]
set_output_delay {*}$core -max 3.8 $core_scan
set_output_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$fabric -max 3.8 $fabric_scan
set_output_delay {*}$fabric -min 0.0 $fabric_scan
