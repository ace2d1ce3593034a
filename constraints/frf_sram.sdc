# SRAM read data. The macro's Liberty states a max_capacitance of 6.4e-14 pF
# on A_DOUT, which no net can meet, while its delay tables run to 0.064 pF.
# We hold the outputs to the end of the tables instead.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs
