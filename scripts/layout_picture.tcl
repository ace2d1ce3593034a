# Picture of a routed database for the README and the run records: every
# layer up to TopMetal1, instances drawn, written at FRF_PNG. The PNG is
# made small and paletted afterwards by scripts/layout_picture.sh.
# usage: FRF_ODB=... FRF_PNG=... openroad -gui -exit -no_splash scripts/layout_picture.tcl
foreach name {FRF_ODB FRF_PNG} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_picture: $name is not set"
    exit 1
  }
}
if {![file exists $::env(FRF_ODB)]} {
  puts stderr "layout_picture: no database at $::env(FRF_ODB)"
  exit 1
}
read_db $::env(FRF_ODB)
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/TopVia2" visible false
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
            [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(FRF_PNG)
if {![file exists $::env(FRF_PNG)]} {
  puts stderr "layout_picture: no image written"
  exit 1
}
