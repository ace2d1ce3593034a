# Antenna repair on the global routes. With a ratio margin of 30%, run 14's
# detailed route still found 274 nets over the rule and took five repair rounds,
# each with its own detailed route (runs/14_clean_signoff.rst). With 70%, run
# 16's detailed route still found 318 nets and left 36 after one round
# (runs/16_closure.rst). The repair fixed most nets with jumpers, which
# are layer changes in the global routes alone (run 18: 406 jumpers on 352 of
# 463 nets, 266 diodes), and run 18's detailed route then found 290 nets over
# the rule. A jumper is a layer change in the global route, which the detailed
# router need not keep, while a diode serves whatever the wires become, so
# only diodes are inserted here.
repair_antennas -iterations 5 -ratio_margin 70 -diode_only
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
