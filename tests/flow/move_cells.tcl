# Copy of a database with every Nth placed standard cell moved one site east
#   FRF_ODB=in.odb FRF_OUT=out.odb FRF_EVERY=50 openroad -exit -no_splash -no_init tests/flow/move_cells.tcl
read_db $::env(FRF_ODB)
set block [ord::get_db_block]
set every $::env(FRF_EVERY)
set step [[lindex [$block getRows] 0] getSpacing]

set index 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[incr index] % $every == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    incr moved
  }
}
puts "moved $moved of $index cells"
write_db $::env(FRF_OUT)
