# Placement status of the clock tree's cells around a legalization that must
# not move them (antenna diodes after global route and after detailed
# routing). A cell is held if one of its outputs drives a clock net.

# Sets every placed cell that drives a clock net FIRM, and returns them
proc frf_hold_clock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  utl::info FLW 797 "[llength $held] clock tree cells held in place"
  return $held
}

# Returns the held cells to PLACED
proc frf_release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
