# Extracted parasitics of a routed database at one corner. The extraction
# rules are nominal; sign-off takes its max and min RC corners as their
# capacitance times 1.12 and 0.88 with the resistance left nominal, and so
# does this script (as flow/handoff.tcl). It scaled the resistance as well up
# to run 24, which judged the repairs' slow corner on 12% more wire
# resistance than sign-off reads.
set factors {slow 1.12 typ 1.0 fast 0.88}
set factor [dict get $factors $::env(FRF_CORNER)]

read_db $::env(FRF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(FRF_SPEF)
