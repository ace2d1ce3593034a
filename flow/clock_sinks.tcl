# Clock sink stage on the repaired, routed database (make clock_sinks), in an
# openroad session of its own. Reads 5_route.odb and writes 6_1_fill.odb,
# which the final stage reports and streams out.
#
# Single clock pins that miss on an extraction of the routed database get a
# buffer of its own beside them: those whose slew at the typical corner is
# over 142.5 ps (the specification's 150 ps less 5%) and those that arrive
# more than 0.585 ns before their clock's latest sink at the slow corner (the
# skew limit less 15 ps). The buffer takes the net's wire, and the register
# gets a short one and one buffer delay more. The pins are read on
# extractions at the typical and slow corners, as sign-off reads them. A pin
# on a net of 400 um or more is left alone (see below).
#
# The stage also takes the last misses that the repair stage's bounded rounds
# left on their final extraction: a net over the antenna rule gets diodes,
# and a driver within 1% of its capacitance or slew limit or over it at the
# slow corner (flow/clock_sinks_report.tcl) gets a sg13g2_buf_4 beside it
# that takes over its loads; a load pin near its slew limit is mended at its
# net's driver. Run 30's repair stage
# left one of each: net61320 (Metal3 ratio 599 against 200) and
# u_banks.g_bank[8].u_bank.rdata[25]'s Q (0.3055 pF against 0.3 pF, on a path
# with 4.4 ns of setup slack).
#
# The new cells are legalized around the other cells, which stay where they
# are, the changed nets are routed again, and the result is extracted once
# more and its clock slew and skew reported.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(FRF_FLOW)/set_rc.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FRF_SDC)
source $::env(FRF_FLOW)/global_route.tcl
source $::env(FRF_FLOW)/hold_clock_cells.tcl
source $::env(FRF_FLOW)/route_procs.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_clock_sinks_drc.rpt -verbose 1]

set slew_target 0.1425
set skew_target 0.585
set buffer_cell sg13g2_buf_16
set long_net 400

set openroad_exe openroad
if {[info exists ::env(OPENROAD_EXE)]} {
  set openroad_exe $::env(OPENROAD_EXE)
}

# Runs openroad on SCRIPT with the given environment, its log in LOG
proc frf_run {script log settings} {
  global openroad_exe
  foreach {name value} $settings {
    set ::env($name) $value
  }
  if {[catch {exec $openroad_exe -exit -no_splash -no_init -threads $::env(NUM_CORES) $script >& $log} message]} {
    utl::error FLW 870 "[file tail $script] failed ($log): $message"
  }
}

# Extracts the database as it is now at the typical and slow corners and
# returns, for every register clock pin, {clock arrival_slow slew_typ}
proc frf_sink_figures {label} {
  set odb $::env(OBJECTS_DIR)/5_4_clock_sinks_$label.odb
  write_db $odb
  set figures {}
  foreach corner {typ slow} {
    set spef $::env(OBJECTS_DIR)/5_4_clock_sinks_${label}_$corner.spef
    set report $::env(OBJECTS_DIR)/5_4_clock_sinks_${label}_$corner.txt
    frf_run $::env(FRF_FLOW)/extract.tcl $::env(LOG_DIR)/5_4_clock_sinks_${label}_${corner}_extract.log \
      [list FRF_ODB $odb FRF_CORNER $corner FRF_SPEF $spef]
    set electrical $::env(OBJECTS_DIR)/5_4_clock_sinks_${label}_${corner}_electrical.txt
    frf_run $::env(FRF_FLOW)/clock_sinks_report.tcl $::env(LOG_DIR)/5_4_clock_sinks_${label}_$corner.log \
      [list FRF_ODB $odb FRF_CORNER $corner FRF_SPEF $spef FRF_REPORT $report FRF_ELECTRICAL $electrical]
    if {$corner eq "slow"} {
      set channel [open $electrical]
      set ::frf_electrical [lmap line [split [string trim [read $channel]] "\n"] {
        if {$line eq ""} continue
        set line
      }]
      close $channel
      foreach line $::frf_electrical {
        utl::info FLW 884 "$label: [lindex $line 1] within 1% of its [lindex $line 0] limit or over it at slow, [lindex $line 3] against [lindex $line 2]"
      }
    }
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $lines] == 0} {
      utl::error FLW 871 "no clock pins in $report"
    }
    foreach line $lines {
      lassign $line clock pin arrival slew
      if {$corner eq "typ"} {
        dict set figures $pin [list $clock {} $slew]
      } elseif {![dict exists $figures $pin]} {
        utl::error FLW 872 "$pin is in the slow corner's report and not in the typical one's"
      } else {
        dict set figures $pin [lreplace [dict get $figures $pin] 1 1 $arrival]
      }
    }
    file delete $spef
  }
  file delete $odb
  dict for {pin values} $figures {
    if {[lindex $values 1] eq ""} {
      utl::error FLW 873 "$pin is in the typical corner's report and not in the slow one's"
    }
  }
  return $figures
}

# Latest arrival of each clock, the pins over the slew target and the pins
# before the skew window, with a summary
proc frf_sink_misses {label figures} {
  global slew_target skew_target
  set latest {}
  set earliest {}
  set worst_slew 0
  dict for {pin values} $figures {
    lassign $values clock arrival slew
    if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
      dict set latest $clock $arrival
    }
    if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
      dict set earliest $clock $arrival
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  set misses {}
  dict for {pin values} $figures {
    lassign $values clock arrival slew
    set reasons {}
    if {$slew > $slew_target} {
      lappend reasons [format "slew %.1f ps at typical" [expr {$slew * 1000}]]
    }
    if {$arrival < [dict get $latest $clock] - $skew_target} {
      lappend reasons [format "arrival %.3f ns at slow, %.3f ns before the latest" $arrival \
                         [expr {[dict get $latest $clock] - $arrival}]]
    }
    if {[llength $reasons]} {
      dict set misses $pin [join $reasons ", "]
    }
  }
  dict for {clock time} $latest {
    utl::info FLW 874 [format "%s: clock %s sinks %.3f to %.3f ns at slow (skew %.3f ns)" $label $clock \
                         [dict get $earliest $clock] $time [expr {$time - [dict get $earliest $clock]}]]
  }
  utl::info FLW 875 [format "%s: worst clock pin slew %.1f ps at typical, %d pins to move" $label \
                       [expr {$worst_slew * 1000}] [dict size $misses]]
  return $misses
}

# The first name PREFIX_N, from N = 1, that no instance and no net of the
# block has, nor the net NAME_net or NAME_out that goes with it. An ECO
# revision starts from a database in which the stage has already named cells
# (base run 30: frf_drive_1, clksink_1 to clksink_33).
proc frf_free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {1} {
    set name ${prefix}_[incr index]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL" &&
        [$block findNet ${name}_net] eq "NULL" && [$block findNet ${name}_out] eq "NULL"} {
      return $name
    }
  }
}

# The first PREFIX, from clock_sinks on, under which no diode of an earlier
# run of the stage is named PREFIX_ANTENNA_*
proc frf_free_diode_prefix {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  set prefix clock_sinks
  set index 1
  while {[llength [dict keys $names ${prefix}_ANTENNA_*]]} {
    set prefix clock_sinks[incr index]
  }
  return $prefix
}

proc frf_find_iterm {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} $name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $name]
  }
  return $iterm
}

# Half perimeter of a net's pins, in um, as flow/cts.tcl measures it
proc frf_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Fill cells are taken out for the session and put back after the last
# detailed route, as the repair stage places them
remove_fillers

set figures [frf_sink_figures before]
set misses [frf_sink_misses before $figures]

# The session's detailed router reads the routed database before any change
# (flow/route_repair.tcl explains why)
set electrical_before $::frf_electrical
set antenna_before [check_antennas]
utl::info FLW 885 "before: [llength $electrical_before] pins within 1% of a capacitance or slew limit or over it at slow, antenna check $antenna_before"
frf_hold_diode_names
if {[dict size $misses] || [llength $electrical_before] || $antenna_before} {
  frf_detailed_route {*}$route_args
}

# Last misses of the repair stage. The cells that take them join the
# clock buffers in the legalization and routing below.
set fixes {}
set touched {}
if {$antenna_before} {
  # The global router's data for repair_antennas; it routes no net that keeps
  # its detailed wires
  global_route -allow_congestion
  set diodes [frf_antennas clock_sinks 0]
  foreach diode $diodes {
    lappend fixes $diode
    foreach iterm [$diode getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# A load pin near its slew limit is mended at its net's driver, and a
# driver listed twice gets one buffer.
set driven {}
foreach line $electrical_before {
  lassign $line kind pin limit value
  set iterm [frf_find_iterm $pin]
  if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set load $iterm
    set iterm NULL
    foreach other [[$load getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set iterm $other
      }
    }
  }
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    utl::error FLW 886 "$pin, near its $kind limit, has no driver pin in the database"
  }
  set net [$iterm getNet]
  if {[dict exists $driven [$net getName]]} {
    continue
  }
  dict set driven [$net getName] 1
  set driver [$iterm getInst]
  set name [frf_free_name frf_drive]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block ${name}_net]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    utl::error FLW 889 "$name or ${name}_net could not be made"
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend fixes $buffer
  dict set touched [$net getName] $net
  utl::info FLW 887 "$pin ($kind $value against $limit): $name takes its loads"
}

# Each pin gets a buffer of its own beside it, fed from its present net,
# unless that net spans 400 um or more. A long clock net routed again among
# the other nets came out far worse than in the route stage: with
# u_solver.u_reference.u_det.pair[0][84] taken off run 28's clklift_37_out
# (606 um), that net went from 1,109 ohm of wire at the slow corner to 1,605
# ohm routed again, and to 2,122 ohm routed again with the tree's trunk rule,
# and its leaves' sinks came 0.164 and 0.338 ns later, past the insertion
# limit. Such a pin is reported and left alone.
set added {}
set sinks {}
dict for {pin reason} $misses {
  set iterm [frf_find_iterm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 876 "clock pin $pin is not in the database"
  }
  set net [$iterm getNet]
  set span [frf_net_span $net]
  if {$span >= $long_net} {
    utl::warn FLW 877 [format "%s (%s) left alone: its net %s spans %.0f um" $pin $reason [$net getName] $span]
    continue
  }
  set sink [$iterm getInst]
  set name [frf_free_name clksink]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set output [odb::dbNet_create $block ${name}_out]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    utl::error FLW 892 "$name or ${name}_out could not be made"
  }
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}[$sink getLocation]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set sinks $name $sink
  dict set touched [$net getName] $net
  utl::info FLW 878 "$pin ($reason): $name between it and [$net getName]"
}
if {[llength $added] == 0} {
  utl::info FLW 879 "no clock pin moved"
}
if {[llength $added] + [llength $fixes] > 0} {
  # The new cells are legalized around the other cells, which stay put
  set new_cells [dict keys $sinks]
  foreach inst $fixes {
    lappend new_cells [$inst getName]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach buffer $added {
    lassign [$buffer getLocation] x y
    set sink [dict get $sinks [$buffer getName]]
    lassign [$sink getLocation] sx sy
    utl::info FLW 880 [format "%s placed %.1f um from %s" [$buffer getName] \
                         [expr {(abs($x - $sx) + abs($y - $sy)) / 1000.0}] [$sink getName]]
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 881 "[llength $added] clock buffers and [llength $fixes] cells for the last misses added, [dict size $touched] nets routed again"
  global_route -allow_congestion -congestion_iterations 10
  frf_space_unrouted
  frf_detailed_route {*}$route_args
  set figures [frf_sink_figures after]
  set left [frf_sink_misses after $figures]
  dict for {pin reason} $left {
    utl::warn FLW 882 "after the buffers: $pin, $reason"
  }
  foreach line $::frf_electrical {
    utl::warn FLW 888 "after the changes: [lindex $line 1] within 1% of its [lindex $line 0] limit or over it at slow, [lindex $line 3] against [lindex $line 2]"
  }
}
frf_settle_diode_names [frf_free_diode_prefix]

# Fill cells, after the last detailed route
filler_placement $::env(FILL_CELLS)
global_connect
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_clock_sinks_antennas.log]} {
  utl::error FLW 883 "antenna violations after the clock sink moves ($::env(REPORTS_DIR)/5_4_clock_sinks_antennas.log)"
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
