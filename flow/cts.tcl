# After the tree: SRAM clocks on their slices' leaves, timing with the built
# tree, and the trunk's wiring rule
set block [ord::get_db_block]

# Each SRAM clock pin joins the nearest leaf that clocks flops of its own
# slice and can take one more load under the fanout limit of 8
foreach name $::frf_sram_clocks {
  set macro [$block findInst $name]
  set slice [string range $name 0 [expr {[string last "u_sram." $name] - 1}]]
  set clock_pin [$macro findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set best NULL
  set best_distance 0
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string equal -length [string length $slice] $slice [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] getName] eq $::env(FRF_MACRO)} {
      continue
    }
    dict set leaves [[$clock getNet] getName] [$clock getNet]
  }
  dict for {leaf_name leaf} $leaves {
    set loads 0
    set driver NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8 || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 770 "No leaf of $slice has room for the clock of $name"
  }
  $clock_pin connect $best
  utl::info FLW 771 [format "%s clocked from %s, %.0f um away" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Clock arrivals for the balance on the slow corner's wires, at 1.12 times
# the nominal resistance and capacitance. Sign-off extracts 1.12 times the
# capacitance and leaves the resistance nominal; the resistance factor stays
# here because the routed database that the repair stage closes (run 19's)
# was built with it (runs/25_repair_sizing.rst). With the nominal figures the
# bank slices read 0.18 ns early against run 10's extraction
# (runs/12_clock_balance.rst).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * 1.12}] -capacitance [expr {$capacitance * 1.12}]
  }
}
close $rc_file
set_wire_rc -clock -layers {Metal4 Metal5}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chains trimmed, early sinks buffered, clock fanout split
source $::env(FRF_FLOW)/clock_balance.tcl
detailed_placement
# The platform's RC figures from here to the route stage. Run 20 took the
# per-corner scaled estimates of flow/set_rc.tcl into the tree and global
# route stages and was not routed; these stages stay as they built run 19's
# routed database, and the repair stage on the extraction takes the misses
# that the figures hide (runs/20_estimates.rst, runs/25_repair_sizing.rst).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}

# Timing with the built tree. The port budgets now count from the tree's
# mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FRF_SDC)
estimate_parasitics -placement

# Hold at the SRAM inputs. The macro's write hold is about 0.9 ns at the slow
# corner, far longer than the path from a slice register through one adder
# gate. Left to repair_timing, the delay cells went into the adders' carry
# chains, which the long sums share: run 15's CTS database had three of them
# (about 1.9 ns) on bank 0's A_DIN[31] setup path (runs/15_closure.rst).
# A delay cell goes in front of each input pin whose hold slack is under the
# margin, while the pin's setup slack can take it with FRF_PIN_HOLD_GUARD to
# spare; repair_timing then sees what is left. A data bit whose sum also has a
# long carry needs its delay on the bit's own short path, which repair_timing
# can find, and a cell at the pin delays both.
proc frf_pin_hold {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set cell $::env(FRF_PIN_HOLD_CELL)
  set step $::env(FRF_PIN_HOLD_STEP)
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(FRF_MACRO)"] \
              -filter "direction == input"]
  set inserted 0
  set skipped 0
  foreach pin $pins {
    if {[get_property $pin is_clock]} {
      continue
    }
    for {set round 0} {$round < 3} {incr round} {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {![string is double -strict $hold] || $hold >= $margin} {
        break
      }
      if {![string is double -strict $setup] || $setup < $step + $::env(FRF_PIN_HOLD_GUARD)} {
        incr skipped
        break
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name frf_pin_hold_$inserted \
        -net_name frf_pin_hold_net_$inserted
      incr inserted
    }
  }
  utl::info FLW 773 "$inserted delay cells at SRAM input pins, $skipped pins left to repair_timing"
}
frf_pin_hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Trunk nets of clk, from the port down to the last buffer ahead of the
# leaves, get double width and spacing where they span 400 um or more. The
# global router keeps them on Metal4 and Metal5. With the rule on all 682
# such nets, global routing did not converge (runs/09_clock_tree.rst), while
# the short ones gain little from the lower resistance.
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
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xMin]
      lappend ys [[$bpin getBBox] yMin]
    }
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set pending [list [[$block findBTerm clk] getNet]]
set trunk 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set next {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![frf_clock_cell $inst]} {
      set leaf 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
  }
  if {!$leaf && [frf_net_span $net] >= 400} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
  lappend pending {*}$next
}
utl::info FLW 772 "$trunk clk trunk nets on the double-width rule"

# Tree and slack after repair
report_clock_latency -clocks clk -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
