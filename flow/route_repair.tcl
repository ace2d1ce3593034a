# Repair after detailed routing, sourced by the route stage once its detailed
# route and antenna rounds are done (POST_DETAIL_ROUTE_TCL), so that every
# later detailed route runs in the same session as the first one.
#
# A round: the routed database is extracted at the slow and fast corners in
# separate openroad processes (flow/extract.tcl), the parasitics are read
# here, and if any setup, hold, slew or capacitance miss is left, the repair
# runs with margins: new and resized cells are legalized around the others,
# which stay where they are, and the nets that changed are routed again
# globally and in detail, with antenna rounds after. FRF_ROUTE_REPAIR_ROUNDS
# (default 1) bounds the rounds; the last extraction is only reported. One
# round: in run 13 the first round's detailed route of the changed nets took
# 74 minutes at 8 threads and its antenna check then found 50 nets, so a
# second round would add about as much again (runs/13_route_repair.rst).

set ::frf_rr_block [ord::get_db_block]
set ::frf_rr_rounds 1
if {[info exists ::env(FRF_ROUTE_REPAIR_ROUNDS)]} {
  set ::frf_rr_rounds $::env(FRF_ROUTE_REPAIR_ROUNDS)
}
set ::frf_rr_openroad openroad
if {[info exists ::env(OPENROAD_EXE)]} {
  set ::frf_rr_openroad $::env(OPENROAD_EXE)
}

# Extracts the database as it is now and reads both corners' parasitics
proc frf_rr_extract {round} {
  set odb $::env(OBJECTS_DIR)/5_2_repair_$round.odb
  write_db $odb
  foreach corner {slow fast} {
    set spef $::env(OBJECTS_DIR)/5_2_repair_${round}_$corner.spef
    set log $::env(LOG_DIR)/5_2_repair_${round}_$corner.log
    set ::env(FRF_ODB) $odb
    set ::env(FRF_CORNER) $corner
    set ::env(FRF_SPEF) $spef
    if {[catch {exec $::frf_rr_openroad -exit -no_splash -no_init -threads $::env(NUM_CORES) \
                  $::env(FRF_FLOW)/extract.tcl >& $log} message]} {
      utl::error FLW 790 "extraction at the $corner corner failed ($log): $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
      utl::error FLW 791 "extraction at the $corner corner wrote no parasitics ($spef)"
    }
    read_spef -corner $corner $spef
  }
  file delete $odb
}

# Misses on the parasitics read last: setup and hold slack against zero,
# and slew and capacitance pins over their limits at either corner
proc frf_rr_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  utl::info FLW 792 [format "setup %.4f ns, hold %.4f ns, %d slew and %d capacitance pins over" \
                       $setup $hold $slew $cap]
  report_tns
  set ::frf_rr_found [dict create setup [expr {$setup < 0}] hold [expr {$hold < 0}] \
                        electrical [expr {$slew > 0 || $cap > 0}]]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

# Master, location and orientation of every instance, and the pins of
# every net, before an edit
proc frf_rr_snapshot {} {
  set places {}
  foreach inst [$::frf_rr_block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set_max_fanout 8 [current_design]
set frf_rr_route_args $::all_args

for {set round 1} {$round <= $::frf_rr_rounds + 1} {incr round} {
  frf_rr_extract $round
  if {![frf_rr_misses]} {
    utl::info FLW 793 "round $round: no timing or electrical miss on extracted parasitics"
    break
  }
  if {$round > $::frf_rr_rounds} {
    utl::warn FLW 794 "misses left after $::frf_rr_rounds repair rounds"
    break
  }

  global_route -start_incremental
  set places [frf_rr_snapshot]

  # Only the classes that miss are repaired, so that the round touches the
  # violators and leaves the rest of the routed design alone. New nets have
  # no parasitics until they are routed (EST-0027); the margins allow for
  # their wires, and the next extraction judges the result. Margins of 30%
  # took run 16's round from 45 pins over to 473 repaired, and the detailed
  # route of its 181 new buffers stalled (runs/16_closure.rst).
  if {[dict get $::frf_rr_found electrical]} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {[dict get $::frf_rr_found setup]} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
  }
  if {[dict get $::frf_rr_found hold]} {
    repair_timing -hold -hold_margin 0.1
  }
  report_worst_slack -max
  report_worst_slack -min

  # New and resized cells are legalized around the others, which stay put
  set locked {}
  foreach inst [$::frf_rr_block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$::frf_rr_block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  utl::info FLW 795 "round $round: $moved new, resized or moved instances"

  # The global router routes the changed nets; congestion is left to the
  # detailed router, which is given the stage's own arguments
  global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
  detailed_route {*}$frf_rr_route_args

  # One antenna round at most, as after the first detailed route
  if {[check_antennas]} {
    repair_antennas -allow_congestion
    detailed_route {*}$frf_rr_route_args
  }
}
