# Utilization as the specification counts it: standard cells plus macros over the core
#   FRF_STAGE=floorplan FRF_ODB=build/.../2_floorplan.odb openroad -exit -no_splash -no_init scripts/utilization.tcl
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

proc um2 {block dbu_area} {
  return [expr {double($dbu_area) / [$block getDbUnitsPerMicron] ** 2}]
}

# Areas of one block: {cells macros core fillers taps macro_count row_count}.
# Fillers (sg13g2_fill_* and sg13g2_decap_*, both CORE SPACER in the kit's
# LEF) are left out, while taps, ties and antenna diodes count as cells. The
# platform places no taps, so that count stays at zero on this kit.
proc areas {block} {
  set cells 0.0
  set macros 0.0
  set fillers 0
  set taps 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 $block [expr {wide([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      incr macro_count
    } elseif {[$master isFiller]} {
      incr fillers
    } else {
      set cells [expr {$cells + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
      }
    }
  }
  set core [um2 $block [[$block getCoreArea] area]]
  return [list $cells $macros $core $fillers $taps $macro_count [llength [$block getRows]]]
}

proc utilization {cells macros core} {
  return [expr {100.0 * ($cells + $macros) / $core}]
}

# Database under test
if {![info exists ::env(FRF_ODB)] || ![file readable $::env(FRF_ODB)]} {
  puts "FAIL database [expr {[info exists ::env(FRF_ODB)] ? $::env(FRF_ODB) : {(FRF_ODB unset)}}] not readable"
  exit 1
}
set stage [expr {[info exists ::env(FRF_STAGE)] ? $::env(FRF_STAGE) : ""}]
if {$stage ni {floorplan place cts route final}} {
  puts "FAIL FRF_STAGE '$stage' is none of floorplan, place, cts, route, final"
  exit 1
}
if {[catch {read_db $::env(FRF_ODB)} message]} {
  puts "FAIL database $::env(FRF_ODB) not readable: $message"
  exit 1
}
set block [ord::get_db_block]
lassign [areas $block] cells macros core fillers taps macro_count row_count
puts "database $::env(FRF_ODB), stage $stage"
puts [format "rows %d, macros %d, tap cells %d (counted), filler cells %d (not counted)" \
  $row_count $macro_count $taps $fillers]
if {$row_count == 0 || $macro_count == 0 || $core <= 0} {
  fail "no rows, macros or core area in the database"
  exit 1
}
set figure [utilization $cells $macros $core]
puts [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2, utilization %.2f%%" \
  $cells $macros $core $figure]

# Cross-check against OpenROAD's own figure, which also leaves fillers out
set openroad_figure [expr {100.0 * [rsz::utilization]}]
puts [format "OpenROAD design area %.0f um2, utilization %.2f%%" [expr {[rsz::design_area] * 1e12}] $openroad_figure]
if {abs($openroad_figure - $figure) > 0.01} {
  fail "own count differs from OpenROAD's"
}

# Starting utilization at the floorplan, 46% to within half a point
if {$stage eq "floorplan"} {
  set target 46.0
  set ok [expr {abs($figure - $target) <= 0.5}]
  puts [format "%s starting utilization %.2f%%, target %.1f%% +/- 0.5" [expr {$ok ? "PASS" : "FAIL"}] $figure $target]
  set failed [expr {$failed || !$ok}]
} else {
  # Growth over the floorplan of the same run
  if {[info exists ::env(FRF_FLOORPLAN_ODB)]} {
    set floorplan_odb $::env(FRF_FLOORPLAN_ODB)
  } else {
    set floorplan_odb [file join [file dirname $::env(FRF_ODB)] 2_floorplan.odb]
  }
  set floorplan_db [odb::dbDatabase_create]
  if {![file readable $floorplan_odb] || [catch {odb::read_db $floorplan_db $floorplan_odb} message]} {
    fail "floorplan database $floorplan_odb not readable, no growth figure"
  } else {
    lassign [areas [[$floorplan_db getChip] getBlock]] start_cells start_macros start_core
    set start [utilization $start_cells $start_macros $start_core]
    puts [format "floorplan %s: utilization %.2f%%, cell area %.0f um2" $floorplan_odb $start $start_cells]
    puts [format "growth %+.2f points, cell area %+.1f%%" \
      [expr {$figure - $start}] [expr {100.0 * ($cells / $start_cells - 1)}]]
    if {abs($start_core - $core) > 1.0} {
      puts [format "NOTE the floorplan's core was %.0f um2" $start_core]
    }
  }
}

if {$failed} {
  exit 1
}
puts "PASS utilization measured"
