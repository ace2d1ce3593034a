# Repair stage after detailed routing (make repair), in an openroad session
# of its own on the route stage's database (5_2_route.odb). The ECO
# revisions run it on their own routed database (FRF_REPAIR_INPUT, in the
# revision's results folder), and name its diodes after the revision
# (FRF_DIODE_PREFIX).
#
# A round: the database is extracted at the slow and fast corners in
# separate openroad processes (flow/extract.tcl), and the parasitics are read
# over placement estimates, so that the nets that a repair changes are judged
# on estimates of their wires. Diodes go on the nets over the antenna rule,
# then the classes that miss are repaired: slew and capacitance pins by
# repair_design, setup and hold by repair_timing. New and resized cells are
# legalized around the others, which stay where they are; the nets whose pins
# changed or moved are routed again globally. The session first reads the
# routed database into the detailed router, and each round's detailed route
# then routes the changed nets alone. One more antenna round follows if the detailed route leaves
# antenna nets.
# FRF_ROUTE_REPAIR_ROUNDS bounds the rounds, and the extraction after the
# last one is only reported.
# Then fill cells, and the result is 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set repair_input 5_2_route.odb
if {[info exists ::env(FRF_REPAIR_INPUT)]} {
  set repair_input $::env(FRF_REPAIR_INPUT)
}
set diode_prefix repair
if {[info exists ::env(FRF_DIODE_PREFIX)]} {
  set diode_prefix $::env(FRF_DIODE_PREFIX)
}
read_db $::env(RESULTS_DIR)/$repair_input
source $::env(FRF_FLOW)/set_rc.tcl
set block [ord::get_db_block]

# Constraints with the built tree. The saved SDC is not read: the timer
# crashed (ORD-2018) when constraints were read again over it.
set ::clock_tree_built 1
source $::env(FRF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
# No fanout limit here. On run 19's routed database 47 nets have more than 8
# loads, every one of them only with its antenna diodes counted, and sign-off
# sets diodes aside; repair_design counted 83 fanout violations in round 1 of
# runs 24 to 26 and repaired them with the slew and capacitance pins (171 to
# 186 buffers in all), each new net then judged on its estimate
# (runs/25_repair_sizing.rst). The flow before the route keeps the logic's
# fanout at 8.
# Layer figures of the global route, for the incremental global routes
source $::env(FRF_FLOW)/global_route.tcl

set rounds $::env(FRF_ROUTE_REPAIR_ROUNDS)
set openroad_exe openroad
if {[info exists ::env(OPENROAD_EXE)]} {
  set openroad_exe $::env(OPENROAD_EXE)
}
source $::env(FRF_FLOW)/hold_clock_cells.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_repair_drc.rpt -verbose 1]

# Extracts the database as it is now and reads both corners' parasitics.
# With corners {slow}, only the slow corner is extracted, for the open-net
# check, and no parasitics are read.
proc frf_extract {round {corners {slow fast}}} {
  global openroad_exe
  set odb $::env(OBJECTS_DIR)/5_3_repair_$round.odb
  write_db $odb
  foreach corner $corners {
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
  }
  file delete $odb
  if {[llength $corners] == 2} {
    frf_read_spefs $round
  }
  set ::frf_open [frf_open_nets $::env(OBJECTS_DIR)/5_3_repair_${round}_slow.spef]
}

# Nets whose pins the extracted wires do not join (flow/open_nets.py). Run
# 21's detailed routes left seven clock nets open, five of them on the trunk,
# whose wires the round had kept (runs/21_repair_stage.rst).
proc frf_open_nets {spef} {
  set report $::env(OBJECTS_DIR)/[file rootname [file tail $spef]]_open.txt
  catch {exec python3 $::env(FRF_FLOW)/open_nets.py $spef > $report}
  set names {}
  set counted 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "* open nets in *" $line]} {
      set counted 1
      break
    }
    if {$line ne ""} {
      lappend names [string map {"\\." . "\\/" /} $line]
    }
  }
  close $file
  if {!$counted} {
    utl::error FLW 804 "open-net check of $spef wrote no count ($report)"
  }
  utl::info FLW 805 "[llength $names] open nets in $spef"
  return $names
}

# Removes the wires of the open nets, so that the global and detailed routes
# take them again from scratch
proc frf_clear_open {} {
  set block [ord::get_db_block]
  foreach name $::frf_open {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 806 "open net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Reads the round's extracted parasitics at both corners. Read over
# placement estimates, they replace them on every net that the extraction
# holds; nets that a repair then changes are estimated again.
proc frf_read_spefs {round} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_3_repair_${round}_$corner.spef
  }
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
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $antennas != 0 || [llength $::frf_open] > 0}]
}

# Repair of the classes that missed on the round's extraction. Margins of
# 30% took run 16's round from 45 pins over to 473 repaired
# (runs/16_closure.rst). The setup repair may buffer here: on run 19's
# database, sizing, pin swaps, cloning and load splitting left -0.14 ns at
# gates without a stronger size (a nand2_2 on 337 fF in u_det), and adding
# the buffer move met setup with 4 buffers. It may not remove buffers: in runs
# 21 to 23 the unbuffer move took out place52940, a buf_1 that drove a 500 um
# net to bank 7's address_q[5], judged on an estimate of a third of that
# net's extracted load, and left a nand3_1 on 342 fF (-2.2 ns)
# (runs/21_repair_stage.rst). The setup margin is 0.2 ns: run 26's round met
# setup on the estimates at +0.057 ns and its extraction read -0.605 ns, part
# of which was the clock that the round's detailed route slowed
# (runs/27_clock_coupling.rst).
proc frf_repair {} {
  if {[dict get $::frf_found electrical]} {
    # Drivers are sized first, on the extracted wires. Run 25 called
    # repair_design first: it took 50 capacitance pins of round 2 as
    # violations and repaired 69 nets, 18 of them with buffers, after which
    # the sizing found 7 of the extraction's 47 pins over. That points to the
    # nets that repair_design examined being judged on their estimates from
    # then on (not traced in the tool); the same buffers (place60449 to
    # place60455, buf_1 on 0.46 to 0.50 pF) were over again after round 1 in
    # runs 24 and 25 (runs/25_repair_sizing.rst).
    # repair_design then runs only while slew or capacitance pins are still
    # over.
    # insert_buffer works only after repair_design here, so the drivers
    # without a larger size are buffered after it. sta::max_fanout_violation_count
    # stopped openroad with signal 11 at this point in run 26, and sign-off
    # has found no fanout pin over its limit, so fanout is not asked.
    # After a resize, repair_design stopped with EST-0104 (inconsistent
    # parasitics state) in run 26's second start, so the estimates and the
    # round's extraction are read again first, as at the round's start; the
    # resized drivers' nets then keep their extracted wires.
    frf_size_drivers
    if {$::frf_resized > 0} {
      estimate_parasitics -placement
      frf_read_spefs $::frf_round
    }
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
      repair_design -slew_margin 10 -cap_margin 10
      frf_buffer_drivers
    }
  }
  if {[dict get $::frf_found setup]} {
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -sequence "sizeup,swap,buffer,clone,split"
    frf_remove_chains
  }
  if {[dict get $::frf_found hold]} {
    repair_timing -hold -hold_margin 0.1
  }
}

# Chains of rebuffer cells. The setup repair's buffer move can string a run
# of rebuffer* buffers on one path, each driving only the next: in ECO 1 on
# run 29's base, round 1 left 46 sg13g2_buf_1 within 30 um between
# u_lanes.g_lane[1].u_lane.prod_ii[2] and prod[24], and round 2's extraction
# read -0.392 ns of setup on that path. On that round's database with the
# round's extraction, removing the chain took the worst setup slack to
# -0.012 ns, on another path. Every run of 4 or more rebuffer buffers, each
# driving only the next, is removed after the setup repair; the next round's
# extraction judges the path again. remove_buffers is given the names: with
# no argument it would take out every buffer, the clock tree's too.
proc frf_remove_chains {} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![frf_rebuffer $inst]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [frf_rebuffer [lindex $loads 0]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  set chains 0
  dict for {name following} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set chain [list $name]
    set current $name
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= 4} {
      incr chains
      utl::info FLW 890 "round $::frf_round: chain of [llength $chain] buffers from [lindex $chain 0] to [lindex $chain end]"
      lappend names {*}$chain
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 891 "round $::frf_round: $chains chains of 4 or more rebuffer cells removed, [llength $names] buffers"
}

proc frf_rebuffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# Pins over their slew or capacitance limit on the extracted parasitics
# that repair_design left: it judges a net on its own estimate of the wire,
# and on run 24's round-2 extraction 36 slew and 38 capacitance pins were
# over where that estimate was under (a nand on 0.382 pF against 0.300, a
# register output on 0.441 pF; runs/25_repair_sizing.rst). The driver of
# each such net takes the next drive strength of its cell, up to four steps,
# judged again on the same extracted wire each time. Clock nets and ports are
# left alone. Returns the number of pins or cells left over the limit
# without a larger size.
proc frf_size_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use $pattern
  }
  set stuck {}
  set largest {}
  set ::frf_resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$count == 0} {
      break
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
        dict set pins $pin 1
      } elseif {[string match *VIOLATED* $line]} {
        utl::error FLW 817 "line of the check report not understood: $line"
      }
    }
    if {[dict size $pins] == 0} {
      utl::error FLW 814 "$count slew and capacitance violations, but no violating pin read from the check report"
    }
    set drivers {}
    dict for {pin one} $pins {
      # The check report prints names without the database's escapes
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
      }
      if {$iterm eq "NULL"} {
        # A port of the block: its own limit is the chip's
        dict set stuck $pin 1
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK"} {
        # The clock tree is not resized here
        dict set stuck [$net getName] 1
        continue
      }
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "NULL"} {
        dict set stuck [$net getName] 1
        continue
      }
      dict set drivers [$driver getName] $driver
    }
    set resized 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        dict set stuck $name 1
        continue
      }
      set next ""
      foreach size {2 4 8 16} {
        if {$size <= $drive} {
          continue
        }
        set candidate $stem$size
        set skip 0
        foreach pattern $dont_use {
          if {[string match $pattern $candidate]} {
            set skip 1
          }
        }
        if {!$skip && [$db findMaster $candidate] ne "NULL"} {
          set next $candidate
          break
        }
      }
      if {$next eq ""} {
        dict set largest $name $inst
        continue
      }
      replace_cell $name $next
      incr resized
      incr ::frf_resized
    }
    utl::info FLW 815 "driver sizing pass $pass: $count violations, [dict size $drivers] drivers, $resized resized"
    if {$resized == 0} {
      break
    }
  }
  # Drivers without a larger size are buffered by frf_buffer_drivers, after
  # repair_design (insert_buffer stopped with EST-0104 before it, in run 26)
  set ::frf_unsized {}
  dict for {name inst} $largest {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set ::frf_unsized $name [list $inst $net [lsort $loads]]
  }
  utl::info FLW 816 [format "after driver sizing: %d slew and %d capacitance pins over, %d drivers without a larger size, %d pins or cells left: %s" \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                       [dict size $largest] [dict size $stuck] [lrange [dict keys $stuck] 0 20]]
  return [dict size $stuck]
}

# A driver without a larger size (an o21ai_1 at 3.3 ns on run 24's round-2
# extraction) gets a buf_4 after it that takes the whole net, so that it
# drives only the stub to the buffer's input; not if repair_design has
# changed that net's loads already
proc frf_buffer_drivers {} {
  set buffered 0
  set skipped 0
  dict for {name entry} $::frf_unsized {
    lassign $entry inst net loads
    set now {}
    foreach iterm [$net getITerms] {
      lappend now "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[lsort $now] ne $loads} {
      incr skipped
      continue
    }
    if {[catch {insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name drive_buf -net_name drive_net} message]} {
      utl::warn FLW 818 "no buffer after $name: $message"
      continue
    }
    incr buffered
  }
  set ::frf_unsized {}
  utl::info FLW 819 [format "%d buffers after drivers without a larger size, %d nets changed by repair_design left alone; %d slew and %d capacitance pins over" \
                       $buffered $skipped [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# New and resized cells are legalized around the others, which stay put
proc frf_legalize {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

source $::env(FRF_FLOW)/route_procs.tcl
frf_hold_diode_names

# The detailed router reads the routed database once at the start of the
# session, and every later detailed route in the session then routes only the
# nets whose wires were removed. A detailed route whose session began with the
# changes stopped with DRT-1231 (a pin without an access point) on pins that
# the changes had not touched, in run 19's first round and in run 20's probes
# (runs/20_estimates.rst). Routing every signal net again instead (run 21), or
# the nets of every cell beside or under a changed one as well (run 22, 10,861
# nets for 924 changed cells), gave the unchanged nets new wires, so the
# round's repairs, judged on their old ones, did not hold: setup went from
# +0.05 and +0.07 ns on the estimates to -1.64 and -1.41 ns extracted
# (runs/21_repair_stage.rst).
frf_detailed_route {*}$route_args

for {set round 1} {$round <= $rounds + 1} {incr round} {
  set ::frf_round $round
  frf_extract $round
  if {![frf_misses $round]} {
    utl::info FLW 793 "round $round: no miss on extracted parasitics and no antenna net"
    break
  }
  if {$round > $rounds} {
    utl::warn FLW 794 "misses left after $rounds repair rounds"
    # Open nets are routed again until the extraction finds none, three
    # times at most. Each detailed route of runs 21 to 24 left two or three
    # clock nets open that it had not been asked to route, so one more route
    # after the last round could leave others (runs/21_repair_stage.rst).
    for {set pass 1} {[llength $::frf_open] > 0} {incr pass} {
      if {$pass > 3} {
        utl::warn FLW 813 "[llength $::frf_open] nets still open after three routes of the open nets"
        break
      }
      global_route -allow_congestion
      frf_clear_open
      global_route -allow_congestion -congestion_iterations 10
      frf_space_unrouted
      frf_detailed_route {*}$route_args
      frf_extract ${round}_open$pass slow
    }
    break
  }

  # The global router's data for the repairs. It routes no net that keeps
  # its detailed wires (0 nets routed on run 19's routed database).
  global_route -allow_congestion
  # Diodes first, so that the repairs see their load. repair_antennas on
  # detailed wires took no notice of a ratio margin: at 50% it found the same
  # 295 nets as the check without one (runs/21_repair_stage.rst).
  set places [frf_places]
  set pins [frf_pins]
  frf_antennas repair_${round} 0

  # Placement estimates, scaled per corner (flow/set_rc.tcl), under the
  # extracted parasitics: the nets that the repairs change are judged on
  # estimates of their wires. Judged at no wire, as in run 19's first round
  # (EST-0027), its new buffers drove 244 to 852 fF after routing. A probe
  # with incremental global routes during the repairs stopped them with
  # GRT-0703 (runs/20_estimates.rst).
  estimate_parasitics -placement
  # Read after the diodes: over parasitics that repair_antennas had left,
  # repair_design stopped with EST-0104 (inconsistent parasitics state).
  frf_read_spefs $round

  # Only the classes that miss are repaired, then the new and resized cells
  # are legalized, twice: run 21's legalization put new buffers up to 180 um
  # from where the repair had meant them, and setup went from -0.14 ns to
  # -0.61 ns on the estimates; a second repair after it, with the buffer
  # move, met setup again
  # (runs/21_repair_stage.rst).
  frf_repair
  frf_legalize $places
  frf_repair
  frf_legalize $places
  report_worst_slack -max
  report_worst_slack -min
  utl::info FLW 803 [format "round %d on estimates for changed nets: %d slew and %d capacitance pins over" \
                       $round [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  # Wires of every net whose pins changed or moved are removed
  set changed {}
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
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
  utl::info FLW 795 "round $round: [llength $changed] new, resized or moved instances, $touched nets to route again"

  frf_clear_open

  # The global router routes the nets without wires, that is the changed
  # and the open ones; congestion is left to the detailed router, which
  # routes them at double spacing (flow/route_procs.tcl)
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt

  # Saved before the detailed route, so that a route that stops can be read
  write_db $::env(OBJECTS_DIR)/5_3_repair_${round}_placed.odb
  frf_space_unrouted
  frf_detailed_route {*}$route_args
  write_db $::env(OBJECTS_DIR)/5_3_repair_${round}_routed.odb

  # One more antenna round at most, on the routed wires, after the last
  # round only: an earlier round's antenna nets get their diodes at the
  # start of the next round, with the other repairs. The diodes' nets are
  # routed again from scratch. Run 26's antenna round after round 1 stopped
  # progressing in the detailed route's fourth iteration (one thread,
  # 18.4 GB; runs/25_repair_sizing.rst).
  if {$round == $rounds && [check_antennas]} {
    set diodes [frf_antennas repair_${round}b 0]
    frf_clear_nets_of $diodes
    global_route -allow_congestion -congestion_iterations 10
    frf_space_unrouted
    frf_detailed_route {*}$route_args
    write_db $::env(OBJECTS_DIR)/5_3_repair_${round}b_routed.odb
  }
}

# Names of this stage's diodes, after the last detailed route
frf_settle_diode_names $diode_prefix

# Fill cells, after the last detailed route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
