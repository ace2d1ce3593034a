# Antenna repair on the global routes. With a ratio margin of 30%, run 14's
# detailed route still found 274 nets over the rule and took five repair rounds,
# each with its own detailed route (runs/14_clean_signoff.rst): the detailed
# router's wires run longer on one layer than the global routes. The margin is
# now 70%, so that the one round allowed after detailed routing has little
# left to do.
repair_antennas -iterations 5 -ratio_margin 70
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
