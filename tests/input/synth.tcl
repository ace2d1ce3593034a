# Stand-alone synthesis of frf_input, run from the repository root with yosys -c
yosys -import

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_slang rtl/frf_pkg.sv rtl/frf_input.sv --top frf_input
synth -top frf_input -flatten
yosys rename -wire {t:$_DFF*}
dfflibmap -liberty $liberty
abc -D 9537 -liberty $liberty
opt_clean
tee -o build/input/synth_stat.txt stat -liberty $liberty
write_verilog -noattr build/input/frf_input_synth.v
