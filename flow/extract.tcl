# Extracted parasitics of a routed database at one corner, with the nominal
# rules scaled to the max or min RC corner as sign-off does
set factors {slow 1.12 typ 1.0 fast 0.88}
set factor [dict get $factors $::env(FRF_CORNER)]

read_db $::env(FRF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $::env(FRF_SPEF)
