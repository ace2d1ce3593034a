# Procedures for the detailed routes on a routed database, shared by the
# repair stage (flow/route_repair.tcl) and the ECO revisions
# (flow/eco_revision.tcl, which the repair stage follows there). Needs
# flow/hold_clock_cells.tcl.

# repair_antennas names its diodes ANTENNA_1 and up in each session, and
# crashed (signal 11 in setDiodeLoc) on a name that an earlier session's
# diode had taken (runs/eco_trial.rst). The earlier sessions' diodes are
# therefore held under other names for the whole session, and every name is
# settled after the last detailed route: run 19's antenna round renamed its
# new diodes between two detailed routes of one session, and the second one
# stopped with DRT-1231 on exactly those diodes' pins, under the names that
# they had before the renaming (runs/21_repair_stage.rst).
# frf_hold_diode_names runs before the session's first repair_antennas, and
# frf_settle_diode_names PREFIX after its last detailed route, which names the
# session's own diodes PREFIX_ANTENNA_*.
set ::frf_held_diodes {}
proc frf_hold_diode_names {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
      lappend ::frf_held_diodes $inst [$inst getName]
      $inst rename "held_[$inst getName]"
    }
  }
}
proc frf_settle_diode_names {prefix} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
      $inst rename "${prefix}_[$inst getName]"
      incr added
    }
  }
  foreach {inst name} $::frf_held_diodes {
    $inst rename $name
  }
  utl::info FLW 801 "$added diodes of this session named ${prefix}_ANTENNA_*"
}

# Diodes on the nets whose antenna ratio is above (100 - margin)% of the
# rule on their present wires. The clock tree's cells stay in place while the
# diodes are legalized, as after global route (flow/antennas.tcl). Returns
# the new diodes.
proc frf_antennas {label margin} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  set clock_cells [frf_hold_clock_cells]
  repair_antennas -diode_only -allow_congestion -ratio_margin $margin
  frf_release_cells $clock_cells
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  utl::info FLW 796 "$label: [llength $added] diodes at a ratio margin of $margin%"
  return $added
}

# The trunk's double-width rule is off while the router runs on the nets
# that keep their wires. Read back from a saved database with the rule on,
# the detailed router left trunk nets open (runs/12_clock_balance.rst); with
# it off, the ECO revisions' routes kept them whole (runs/eco_trial.rst). A
# trunk net without wires, one that is routed again, keeps its rule, so that
# it is drawn as the tree was built. On run 26's database the bank trunk net
# routed again with its rule routed clean and left no net open, and the
# clock's latest sink came 16 ps earlier than with it routed without the rule
# (skew 0.839 against 0.855 ns; runs/25_repair_sizing.rst).
#
# The detailed route of run 19's first repair round stopped in its first pass
# with DRT-1231 on two pins of nets that the round had not touched
# (u_solver.u_response.b_term_q[0]'s SCD and place53147/X): a pin without an
# access point beside the new cells. The wires of the nets on such pins are
# removed and the detailed route is run again, three tries at most.
# Nets that a repair round routes again take a rule of double spacing on
# Metal2 to Metal5 for their detailed route, and lose it again after it. The
# rule is set after the global route: with it on 2,804 nets during run 27's
# first global route of round 1, the global router dropped it one net at a
# time for congestion (GRT-0273), two nets a minute, and was stopped after
# 22 minutes. Run 26's repair round kept every clock wire of
# the route stage (same length and resistance in the extraction), but its
# detailed route, with the trunk's rule off, put 807 rerouted signal nets
# beside clock wires at minimum spacing, for 7.4 pF of coupling in all:
# clknet_6_22_0_banks_clk_trunk went from 0.170 to 0.266 pF with three of
# them at 0.04 pF each, and the bank slices' clock came 0.25 to 0.38 ns later
# (runs/27_clock_coupling.rst). The trunk's own rule cannot stay on while the
# router runs: read back from the database, its wires gave 472 spacing
# violations against themselves and the supply rails (probe on run 19's
# route), and clock wires copied to special wires stopped the router with
# signal 11 when it wrote its access points back. With the rule on the
# rerouted nets, each keeps twice the minimum spacing to every wire beside
# it, clock wires among them.
proc frf_space_unrouted {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule reroute_spacing] eq "NULL"} {
    create_ndr -name reroute_spacing -width {Metal1:TopMetal2 *1} \
      -spacing {Metal1:Metal1 *1 Metal2:Metal5 *2 TopMetal1:TopMetal2 *1}
  }
  set rule [$block findNonDefaultRule reroute_spacing]
  set spaced 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        [$net getNonDefaultRule] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    $net setNonDefaultRule $rule
    incr spaced
  }
  utl::info FLW 831 "$spaced nets to route at double spacing"
}
proc frf_unspace {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule reroute_spacing]
  if {$rule eq "NULL"} {
    return
  }
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      $net setNonDefaultRule NULL
    }
  }
}

proc frf_detailed_route {args} {
  set block [ord::get_db_block]
  set trunk {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend trunk $net $rule
      $net setNonDefaultRule NULL
    }
  }
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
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
  frf_unspace
}

# Removes the wires of every signal net on the given cells, so that the
# global and detailed routes take those nets again from scratch
proc frf_clear_nets_of {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 802 "wires of [dict size $nets] nets on [llength $insts] cells removed"
}
