# SRAM read data. The flow platform's copy of the macro's Liberty gives A_DOUT
# max_capacitance : "6.4e-14", a value in farads in a library whose
# capacitive_load_unit is 1 pF, so any Liberty reader takes it as 6.4e-14 pF,
# which no net can meet. The kit's own Liberty (libs.ref/sg13g2_sram/lib)
# gives 0.064, that is 64 fF, and differs from the copy in that line only; it
# is also where the delay tables end. The outputs are held to that limit.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"] -filter "direction == output"]
set_max_capacitance 0.064 $sram_outputs
