# Antenna repair on the global routes. The ratio margin of 30% covers the
# longer wires that detailed routing makes of the same guides.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
