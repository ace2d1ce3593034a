# Antenna repair on the global routes. With a ratio margin of 30%, run 14's
# detailed route still found 274 nets over the rule and took five repair rounds,
# each with its own detailed route (runs/14_clean_signoff.rst). With 70%, run
# 16's detailed route still found 318 nets and left 36 after one round
# (runs/16_closure.rst), so the margin does not reach the nets that the
# detailed router lays out differently; it stays at 70% until their cause is
# read from a routed database.
repair_antennas -iterations 5 -ratio_margin 70
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
