name,figure,value
frf,bench_bin_interval_cycles,11
frf,bench_idle_end_ns,425380
frf,bench_idle_start_ns,405354
frf,bench_replay_end_ns,383774
frf,bench_replay_start_ns,6253.2
frf,cell_area_um2,2.09211e+06
frf,core_area_um2,8.7778e+06
frf,die_area_um2,8.91185e+06
frf,die_aspect,1.29764
frf,excepted_endpoints,2816
frf,exceptions,12
frf,hold_slack_ns,0.031719
frf,max_delays_ns,49.5367
frf,period_ns,9.5367
frf,power_mw,99.72
frf,setup_slack_ns,0.200088
frf,synth_cells,191148
frf,timed_endpoints,86897
frf,wire_length_um,7.8774e+06
frf_eco1,bench_bin_interval_cycles,11
frf_eco1,bench_idle_end_ns,425380
frf_eco1,bench_idle_start_ns,405354
frf_eco1,bench_replay_end_ns,383774
frf_eco1,bench_replay_start_ns,6253.2
frf_eco1,cell_area_um2,2.09855e+06
frf_eco1,core_area_um2,8.7778e+06
frf_eco1,die_area_um2,8.91185e+06
frf_eco1,die_aspect,1.29764
frf_eco1,excepted_endpoints,2820
frf_eco1,exceptions,12
frf_eco1,hold_slack_ns,0.031873
frf_eco1,max_delays_ns,49.5367
frf_eco1,period_ns,9.5367
frf_eco1,power_mw,100.085
frf_eco1,setup_slack_ns,0.217919
frf_eco1,synth_cells,191523
frf_eco1,timed_endpoints,86900
frf_eco1,wire_length_um,7.92815e+06
frf_eco2,bench_bin_interval_cycles,11
frf_eco2,bench_idle_end_ns,425380
frf_eco2,bench_idle_start_ns,405354
frf_eco2,bench_replay_end_ns,383774
frf_eco2,bench_replay_start_ns,6253.2
frf_eco2,cell_area_um2,2.10522e+06
frf_eco2,core_area_um2,8.7778e+06
frf_eco2,die_area_um2,8.91185e+06
frf_eco2,die_aspect,1.29764
frf_eco2,excepted_endpoints,2904
frf_eco2,exceptions,12
frf_eco2,hold_slack_ns,0.031872
frf_eco2,max_delays_ns,49.5367
frf_eco2,period_ns,9.5367
frf_eco2,power_mw,100.329
frf_eco2,setup_slack_ns,0.201036
frf_eco2,synth_cells,191855
frf_eco2,timed_endpoints,87107
frf_eco2,wire_length_um,8.03934e+06
