# Coarse clock gates beside the clk pin, SRAM clocks off the tree
set block [ord::get_db_block]
set root [$block findBTerm clk]
set pin [[lindex [$root getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

# Gates on the root net, ordered by where their loads lie from west to east
set gates {}
foreach iterm [[$root getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads [[$inst findITerm GCLK] getNet]
  set sum 0
  set count 0
  foreach load [$loads getITerms] {
    if {[$load isInputSignal]} {
      incr sum [lindex [[$load getInst] getLocation] 0]
      incr count
    }
  }
  lappend gates [list [expr {$sum / max($count, 1)}] $inst]
}
if {[llength $gates] != 3} {
  utl::error FLW 760 "Expected three clock gates on clk, found [llength $gates]"
}
set gates [lmap entry [lsort -integer -index 0 $gates] {lindex $entry 1}]

# The top row that runs under the pin
set top_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x && [$box xMax] >= $pin_x &&
      ($top_row eq "NULL" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $row
  }
}
set site [[$top_row getSite] getWidth]
set row_x [[$top_row getBBox] xMin]
set row_y [[$top_row getBBox] yMin]

# A strong buffer after each gate drives its branch. The gate cell has the
# drive of a size-1 latch, and left alone it drives the wire to the middle
# of its region, which took over 1 ns at the slow corner.
# The buffer is made in the database, because the tree builder skipped the
# nets behind buffers that insert_buffer had made (CTS-0105).
set cells {}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set trunk [odb::dbNet_create $block "[$gated getName]_trunk"]
  $trunk setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $trunk
    }
  }
  set driver [odb::dbInst_create $block $buffer_master "[$gated getName]_root"]
  [$driver findITerm A] connect $gated
  [$driver findITerm X] connect $trunk
  lappend cells $inst $driver
}

# Gates and their buffers side by side, centred on the pin and on the row's
# sites. FIRM keeps them there through legalization and repair, which move
# the cells around them.
set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr {$row_x + ($pin_x - $width / 2 - $row_x) / $site * $site}]
foreach inst $cells {
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  utl::info FLW 761 [format "%s at (%.2f, %.2f)" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement

# The tree builder sizes its buffers from the clock wire estimate. The
# platform's figure is a Metal2 wire, while the trunk runs on Metal4/Metal5.
set_wire_rc -clock -layers {Metal4 Metal5}

# The SRAM clock pins leave the tree while it is built. Otherwise the
# builder gives the macros a branch of their own, balanced only coarsely
# against the flops; they join their slices' leaves afterwards.
set ::frf_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FRF_MACRO)} {
    [$inst findITerm A_CLK] disconnect
    lappend ::frf_sram_clocks [$inst getName]
  }
}
utl::info FLW 762 "[llength $::frf_sram_clocks] SRAM clock pins held off the tree"
