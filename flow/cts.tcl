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

# Clock arrivals for the balance on the slow corner's wires, which sign-off
# extracts at 1.12 times the nominal resistance and capacitance. With the
# nominal figures the bank slices read 0.18 ns early against run 10's
# extraction (runs/12_clock_balance.rst).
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
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}

# Timing with the built tree. The port budgets now count from the tree's
# mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FRF_SDC)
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
