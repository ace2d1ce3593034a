# Timing of the stand-alone netlist at the slow corner, without wires or buffering
read_liberty $env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog build/input/frf_input_synth.v
link_design frf_input

create_clock -name clk -period 9.5367 [get_ports clk]
set_clock_uncertainty 0.29 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_false_path -from [get_ports rst_n]

# Bin port budget, and an assumed 2 ns for neighbours that drive from their own flops
set_input_delay 3.8 -clock clk [get_ports {bin_*}]
set_input_delay 2.0 -clock clk [get_ports {cfg_* banks_ready tag_rdata* pass_done read_line*}]
set_input_transition 0.2 [all_inputs]
set_load 0.01 [all_outputs]

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay max -from [get_ports bin_*] -digits 3
report_checks -path_delay max -to [get_pins go_q*/D] -digits 3
report_wns
