include = ["signoff/frf.limits.toml", "signoff/frf_power.toml", "signoff/frf_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/frf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/frf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/frf/base/6_final.gds"

[[allow]]
what = "unread_input"
names = ["bin_ovl"]
reason = "the front end's overload flag, which the base revision ignores and the second ECO uses"
