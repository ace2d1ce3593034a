# LEF abstract and netlist of the routed block
read_db $::env(FRF_ODB)
set handoff [file normalize $::env(FRF_HANDOFF)]
write_abstract_lef -bloat_occupied_layers $handoff/frf.lef

# Netlist without fill and decap cells. The antenna diodes stay, because the
# extracted RC trees run through their pins: the final stage's netlist leaves
# them out, and OpenSTA then cuts those nets where it reads the SPEF.
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $handoff/frf.v
