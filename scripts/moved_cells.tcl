# Share of placed standard cells that an ECO moved, turned or removed
#   FRF_START_ODB=previous.odb FRF_ODB=new.odb openroad -exit -no_splash -no_init scripts/moved_cells.tcl
#
# Fill cells are left out, since the final stage places them afresh. The kit
# needs no tap or end cells, and the platform places none, so none is left
# out for that. Antenna diodes and tie cells count as cells.
set limit_pct 1.0
set shown 20

foreach variable {FRF_START_ODB FRF_ODB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL $variable [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}] is not a readable database"
    exit 1
  }
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL $path not readable: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "FAIL $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    return 0
  }
  return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}}]
}

set start [load_block $::env(FRF_START_ODB)]
set final [load_block $::env(FRF_ODB)]

# Start cells against the new database
set total 0
set moved 0
set turned 0
set removed 0
set offenders {}
foreach inst [$start getInsts] {
  if {![counted $inst]} {
    continue
  }
  incr total
  set name [$inst getName]
  set other [$final findInst $name]
  if {$other eq "NULL"} {
    incr removed
    lappend offenders "removed $name ([[$inst getMaster] getName])"
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$other getLocation] new_x new_y
  if {$x != $new_x || $y != $new_y} {
    incr moved
    lappend offenders [format "moved %s by %.2f, %.2f um" $name \
      [expr {double($new_x - $x) / [$start getDbUnitsPerMicron]}] \
      [expr {double($new_y - $y) / [$start getDbUnitsPerMicron]}]]
  } elseif {[$inst getOrient] ne [$other getOrient]} {
    incr turned
    lappend offenders "turned $name from [$inst getOrient] to [$other getOrient]"
  }
}
if {$total == 0} {
  puts "FAIL no placed standard cell in $::env(FRF_START_ODB)"
  exit 1
}

set added 0
foreach inst [$final getInsts] {
  if {[counted $inst] && [$start findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}

set changed [expr {$moved + $turned + $removed}]
set share [expr {100.0 * $changed / $total}]
puts "start $::env(FRF_START_ODB): $total placed standard cells, fill left out"
puts "new $::env(FRF_ODB): $added cells added"
puts [format "moved %d, turned %d, removed %d: %d cells, %.3f%% (limit %.1f%%)" \
  $moved $turned $removed $changed $share $limit_pct]
foreach line [lrange $offenders 0 [expr {$shown - 1}]] {
  puts "  $line"
}
if {[llength $offenders] > $shown} {
  puts "  ... [expr {[llength $offenders] - $shown}] more"
}
if {$share > $limit_pct} {
  puts [format "FAIL %.3f%% of the placed standard cells moved, turned or were removed" $share]
  exit 1
}
puts [format "PASS %.3f%% of the placed standard cells moved, turned or were removed" $share]
