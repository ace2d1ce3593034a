# LEF abstract of the routed block, its pins and blockages by layer
read_db $::env(FRF_ODB)
write_abstract_lef -bloat_occupied_layers [file normalize $::env(FRF_HANDOFF)]/frf.lef
