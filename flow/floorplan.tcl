# SRAM array: three rows of three in the south-east corner of the core. Each
# macro is flipped (MX) so that its pin edge faces north onto its own channel,
# the columns are apart by the gap that carries the vertical buses and the
# clock, and the west column is left to the bin register and the lanes.
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel $::env(FRF_MACRO_CHANNEL)
set gap $::env(FRF_MACRO_GAP)
set halo $::env(FRF_MACRO_HALO)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FRF_MACRO)} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 9} {
  utl::error FLW 720 "Expected nine $::env(FRF_MACRO) instances, found [llength $macros]"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set east [expr {[ord::dbu_to_microns [$core xMax]] - 1}]
set south [ord::dbu_to_microns [$core yMin]]
set west_column [expr {$east - 3 * $width - 2 * $gap - [ord::dbu_to_microns [$core xMin]]}]
if {$west_column < 250} {
  utl::error FLW 721 [format "The west column is only %.0f um wide" $west_column]
}

# Banks in name order, row by row from the north-west corner of the array.
# The array stands 1 um off the core's east edge, since place_macro moves each
# macro onto the routing grid.
foreach name $macros index {0 1 2 3 4 5 6 7 8} {
  set column [expr {$index % 3}]
  set row [expr {2 - $index / 3}]
  set x [expr {$east - (3 - $column) * $width - (2 - $column) * $gap}]
  set y [expr {$south + $row * ($height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 722 [format "SRAM array placed, west column %.0f um" $west_column]

# Each macro on the manufacturing grid inside the core, and apart from the others
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 723 "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 724 "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [[$block findInst $other] getBBox]
    if {$other ne $name && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] &&
        [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      utl::error FLW 725 "$name overlaps $other"
    }
  }
}

# Keep-out around each macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Soft blockages over the two column gaps, from the core's south edge to
# FRF_GAP_MOUTH um north of the array, keep global placement out of them. The
# gaps carry the vertical buses from the lower channels to the solver, and with
# logic placed in them the global router ran out of room at their mouths and
# crossed the macros instead. With the blockages ending at the array's top edge,
# the first rows north of it filled with small cells right where the read buses
# leave the gaps, and run 14's detailed route sat on one thread there at bank 1's
# north-west corner (runs/14_clean_signoff.rst).
set first [[$block findInst [lindex $macros 0]] getBBox]
set array_top [expr {[$first yMax] + [ord::microns_to_dbu $::env(FRF_GAP_MOUTH)]}]
set halo_dbu [ord::microns_to_dbu $halo]
foreach column {0 1} {
  set left [[$block findInst [lindex $macros $column]] getBBox]
  set right [[$block findInst [lindex $macros [expr {$column + 1}]]] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$left xMax] + $halo_dbu}] [$core yMin] \
    [expr {[$right xMin] - $halo_dbu}] $array_top]
  $blockage setSoft
}
utl::info FLW 726 "Soft placement blockages over the two column gaps"
