include = ["signoff/frf.limits.toml", "signoff/frf_power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/frf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/frf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/frf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/frf_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and are stitched after placement"

[[timing.macro_pin]]
name = ["*/A_DOUT*"]
reason = "the SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF where its tables end, which the SDC sets"

# Scan ports, in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# In the test modes the functional ports keep their func budgets
[[timing.port]]
name = "bin_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# Package tables
[[coverage.exclude]]
module = "frf_pkg"
reason = "static slot and bank tables, called only with constant arguments (phases and lanes unrolled in generate loops), so Verilator folds every call and no point in them is reached at run time; the rows for LANES = 2 are exercised through the lanes and banks that use them"
