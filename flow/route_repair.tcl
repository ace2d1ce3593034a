# Repair stage after detailed routing (make repair), in an openroad session
# of its own on the route stage's database (5_2_route.odb).
#
# A round: the database is extracted at the slow and fast corners in
# separate openroad processes (flow/extract.tcl), the parasitics are read,
# and the classes that miss are repaired: antenna nets by diodes, slew and
# capacitance pins by repair_design, setup and hold by repair_timing. New and
# resized cells are legalized around the others, which stay where they are;
# the nets whose pins changed or moved are routed again globally. The first
# detailed route of the session routes every net again on the global routes
# that the database keeps, and later ones only the changed nets. One more
# antenna round follows if the detailed route leaves antenna nets.
# FRF_ROUTE_REPAIR_ROUNDS bounds the rounds, and the extraction after the
# last one is only reported.
# Then fill cells, and the result is 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(FRF_FLOW)/set_rc.tcl
set block [ord::get_db_block]

# Constraints with the built tree. The saved SDC is not read: the timer
# crashed (ORD-2018) when constraints were read again over it.
set ::clock_tree_built 1
source $::env(FRF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]
# Layer figures of the global route, for the incremental global routes
source $::env(FRF_FLOW)/global_route.tcl

set rounds $::env(FRF_ROUTE_REPAIR_ROUNDS)
set openroad_exe openroad
if {[info exists ::env(OPENROAD_EXE)]} {
  set openroad_exe $::env(OPENROAD_EXE)
}
source $::env(FRF_FLOW)/hold_clock_cells.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1]

# Extracts the database as it is now and reads both corners' parasitics
proc frf_extract {round} {
  global openroad_exe
  set odb $::env(OBJECTS_DIR)/5_3_repair_$round.odb
  write_db $odb
  foreach corner {slow fast} {
    set spef $::env(OBJECTS_DIR)/5_3_repair_${round}_$corner.spef
    set log $::env(LOG_DIR)/5_3_repair_${round}_$corner.log
    set ::env(FRF_ODB) $odb
    set ::env(FRF_CORNER) $corner
    set ::env(FRF_SPEF) $spef
    if {[catch {exec $openroad_exe -exit -no_splash -no_init -threads $::env(NUM_CORES) \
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

# Misses on the parasitics read last, and antenna nets on the wires
proc frf_misses {round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set antennas [check_antennas]
  utl::info FLW 792 [format "round %d: setup %.4f ns, hold %.4f ns, %d slew and %d capacitance pins over, antenna check %s" \
                       $round $setup $hold $slew $cap $antennas]
  report_tns
  set ::frf_found [dict create setup [expr {$setup < 0}] hold [expr {$hold < 0}] \
                     electrical [expr {$slew > 0 || $cap > 0}] antennas [expr {$antennas != 0}]]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $antennas != 0}]
}

# Master, location and orientation of every instance
proc frf_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of every net
proc frf_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# repair_antennas names its diodes ANTENNA_1 and up in each session, and
# crashed (signal 11 in setDiodeLoc) on a name that an earlier session's
# diode had taken (runs/eco_trial.rst). Those keep their names, held under
# others while it runs, and the new diodes take the round's prefix. The clock
# tree's cells stay in place while the diodes are legalized, as after global
# route (flow/antennas.tcl).
proc frf_antennas {prefix} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend held $inst [$inst getName]
      $inst rename "held_[$inst getName]"
    }
  }
  set clock_cells [frf_hold_clock_cells]
  repair_antennas -diode_only -allow_congestion
  frf_release_cells $clock_cells
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [string match ANTENNA_* [$inst getName]]} {
      $inst rename "${prefix}_[$inst getName]"
      incr added
    }
  }
  foreach {inst name} $held {
    $inst rename $name
  }
  utl::info FLW 796 "$prefix: $added diodes"
}

# The trunk's double-width rule is off while the router runs. Read back from
# a saved database with the rule on, the detailed router left trunk nets
# open (runs/12_clock_balance.rst); with it off, the ECO revisions' routes
# kept them whole (runs/eco_trial.rst).
#
# The detailed route of run 19's first repair round stopped in its first pass
# with DRT-1231 on two pins of nets that the round had not touched
# (u_solver.u_response.b_term_q[0]'s SCD and place53147/X): a pin without an
# access point beside the new cells. The wires of the nets on such pins are
# removed and the detailed route is run again, three tries at most.
proc frf_detailed_route {} {
  global route_args
  set block [ord::get_db_block]
  set trunk {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend trunk $net $rule
      $net setNonDefaultRule NULL
    }
  }
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $try == 3} {
      error $message
    }
    set cleared 0
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 799 "pin $pin from DRT-1231 is not in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::warn FLW 798 "detailed route try $try: [llength [lsort -unique $pins]] pins without an access point, wires of $cleared nets removed"
  }
  foreach {net rule} $trunk {
    $net setNonDefaultRule $rule
  }
}

# Every signal and clock wire is removed before the first detailed route of
# this session, which then routes the whole design again on the global
# routes (guides) that the database keeps. A detailed route in a session of
# its own on a routed database, with the round's changes, stopped with
# DRT-1231 (a pin without an access point) on pins of nets that the round had
# not touched: in run 19's first round at the first pass, after the nets on
# the changed cells' row neighbours had been cleared, and in run 20's probe at
# the third pass, after the nets on every run of abutting cells that held a
# changed cell had been cleared (runs/20_estimates.rst). Pin access there gave
# the same access points as the route stage's on every unchanged cell. Later
# detailed routes in the same session route only the changed nets, as the
# stock flow's antenna rounds do after its detailed route.
set ::frf_routed 0
proc frf_clear_all {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 800 "wires of all $cleared routed nets removed: the first detailed route of the session routes the design again on its global routes"
}

for {set round 1} {$round <= $rounds + 1} {incr round} {
  frf_extract $round
  if {![frf_misses $round]} {
    utl::info FLW 793 "round $round: no miss on extracted parasitics and no antenna net"
    break
  }
  if {$round > $rounds} {
    utl::warn FLW 794 "misses left after $rounds repair rounds"
    break
  }

  global_route -start_incremental
  set places [frf_places]
  set pins [frf_pins]

  # Only the classes that miss are repaired, so that the round touches the
  # violators alone. New nets have no parasitics until they are routed
  # (EST-0027); the margins allow for their wires, and the next extraction
  # judges the result. Margins of 30% took run 16's round from 45 pins over
  # to 473 repaired (runs/16_closure.rst).
  if {[dict get $::frf_found electrical]} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {[dict get $::frf_found setup]} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
  }
  if {[dict get $::frf_found hold]} {
    repair_timing -hold -hold_margin 0.1
  }
  report_worst_slack -max
  report_worst_slack -min

  # New and resized cells are legalized around the others, which stay put
  set locked {}
  foreach inst [$block getInsts] {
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

  # Wires of every net whose pins changed or moved are removed
  set changed 0
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set dirty [expr {![dict exists $pins $name]}]
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $places [$inst getName]] ||
          [dict get $places [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set dirty 1
      }
    }
    if {!$dirty && [lsort $names] ne [dict get $pins $name]} {
      set dirty 1
    }
    if {$dirty && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  utl::info FLW 795 "round $round: $changed new, resized or moved instances, $touched nets to route again"

  # The global router routes the changed nets; congestion is left to the
  # detailed router
  global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt

  # Diodes for the antenna nets, on the wires that are left and the new
  # global routes, then one detailed route for all of it
  if {[dict get $::frf_found antennas]} {
    frf_antennas repair_${round}
  }
  if {!$::frf_routed} {
    frf_clear_all
  }
  # Saved before the detailed route, so that a route that stops can be read
  write_db $::env(OBJECTS_DIR)/5_3_repair_${round}_placed.odb
  frf_detailed_route
  set ::frf_routed 1
  write_db $::env(OBJECTS_DIR)/5_3_repair_${round}_routed.odb

  # One more antenna round at most
  if {[check_antennas]} {
    frf_antennas repair_${round}b
    frf_detailed_route
  }
}

# Fill cells, after the last detailed route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb
