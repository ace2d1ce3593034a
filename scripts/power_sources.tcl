# Writes the [power] feed points of signoff/frf_power.toml for a database with
# its grid: the chip's horizontal TopMetal2 straps, VDD and VSS at a 75.6 um
# pitch half a pitch apart, cross the block's TopMetal1 straps of the same net. Run with
#   FRF_ODB=build/.../2_floorplan.odb openroad -exit -no_splash -no_init scripts/power_sources.tcl
read_db $::env(FRF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 75.6
set first(VDD) 13.6
set first(VSS) [expr {13.6 + $pitch / 2}]

set toml [open signoff/frf_power.toml w]
puts $toml "# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1"
puts $toml "# straps, written by 'make power-sources' for the current floorplan"
puts $toml "\[power\]"
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set rows {}
  for {set y $first($name)} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $pitch}]} {
    set points {}
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap x bottom top
      if {[ord::microns_to_dbu $y] > $bottom && [ord::microns_to_dbu $y] < $top} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} [ord::dbu_to_microns $x] $y]
      }
    }
    for {set start 0} {$start < [llength $points]} {incr start 6} {
      lappend rows "  [join [lrange $points $start [expr {$start + 5}]] {, }],"
    }
  }
  puts $toml "sources.$name = \["
  puts $toml [join $rows "\n"]
  puts $toml "\]"
}
close $toml
