# Post-route repair on the routed database: clock tree balance, electrical
# and timing repair with extracted parasitics, and an incremental route of
# the nets that changed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Port budgets count from the mean clock arrival, and are set only once the
# tree is final. The timer keeps an index of the reference pins of port
# delays that goes stale when such delays are removed or their clocks are
# made again (ORD-2018), so the saved SDC, which names reference pins, is
# not read, and the first constraints have ideal clocks, propagated here.
set ::clock_tree_built 0
source $::env(FRF_SDC)
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed database by flow/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# Clock network of clk and hclk, walked from the ports
proc frf_clock_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                $master eq "sg13g2_slgcp_1"}]
}

proc frf_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc frf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc frf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc frf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc frf_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    utl::error FLW 780 "No timing pin for [[$iterm getInst] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# Each clock net with its domain (the clock gate above it, or the port),
# and each sink pin with its net
proc frf_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pending {}
  foreach port {clk hclk} {
    lappend pending [list [[$block findBTerm $port] getNet] $port $port]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] net port domain
    set pending [lrange $pending 1 end]
    dict set nets [$net getName] [list $port $domain]
    foreach iterm [frf_loads $net] {
      set inst [$iterm getInst]
      if {![frf_clock_cell $inst]} {
        continue
      }
      set next $domain
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set next [$inst getName]
      }
      set output [[frf_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $port $next]
      }
    }
  }
  return $nets
}

# Delay chains that the tree builder added for balance. Each chain is a
# run of delaybuf cells, each driving only the next.
proc frf_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [frf_driver [[frf_input $inst] getNet]]
    if {$driver ne "NULL" && [string match delaybuf_* [$driver getName]] &&
        [llength [frf_loads [[frf_output $driver] getNet]]] == 1} {
      continue
    }
    set chain [list $inst]
    set last $inst
    while {1} {
      set loads [frf_loads [[frf_output $last] getNet]]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set last [[lindex $loads 0] getInst]
      lappend chain $last
    }
    lappend chains $chain
  }
  return $chains
}

# Sink arrivals below a net, with the chains passed on the way
proc frf_sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [frf_loads $current] {
      set inst [$iterm getInst]
      if {[frf_clock_cell $inst]} {
        set output [[frf_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# A removed buffer's loads move to its input net
proc frf_remove_buffer {inst} {
  set input [[frf_input $inst] getNet]
  set output [[frf_output $inst] getNet]
  foreach iterm [frf_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setSigType CLOCK
}

# Snapshot of placement and connectivity, to find the nets to route again
proc frf_snapshot {} {
  set block [ord::get_db_block]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return [list $places $pins]
}

# Clock balance. The tree builder matched its branches with delay chains
# from its own wire estimate, and on extracted arrivals the branches came
# out up to 0.6 ns later than needed (runs/11_eco.rst). Each chain keeps only the
# buffers that the extracted arrivals call for, taken top-down, so that the
# latest sink stays at the tree's own latest arrival plus a small margin.
set chains [lsort -real -index 0 [lmap chain [frf_chains] {
  list [frf_arrival [frf_input [lindex $chain 0]]] $chain
}]]
set natural {}
set arrivals {}
set slews {}
set chain_sinks {}
set chain_delay {}
foreach entry $chains {
  lassign $entry start chain
  set sinks [frf_sinks_below [[frf_output [lindex $chain end]] getNet]]
  set after [frf_arrival [lindex [frf_loads [[frf_output [lindex $chain end]] getNet]] 0]]
  dict set chain_delay $chain [expr {$after - $start}]
  dict set chain_sinks $chain [lmap iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
}
set clock_nets [frf_clock_nets]
foreach {net_name place} $clock_nets {
  if {[lindex $place 0] ne "clk"} {
    continue
  }
  foreach iterm [frf_loads [$block findNet $net_name]] {
    if {![frf_clock_cell [$iterm getInst]]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set arrivals $name [frf_arrival $iterm]
      dict set natural $name [dict get $arrivals $name]
      dict set slews $name [get_property [get_pins $name] slew_max_rise]
    }
  }
}
dict for {chain sinks} $chain_sinks {
  foreach name $sinks {
    dict set natural $name [expr {[dict get $natural $name] - [dict get $chain_delay $chain]}]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $natural]]
set target [expr {$latest + 0.03}]
set lift [dict map {name value} $natural {expr 0.0}]
set removals {}
foreach entry $chains {
  set chain [lindex $entry 1]
  set sinks [dict get $chain_sinks $chain]
  set step [expr {[dict get $chain_delay $chain] / [llength $chain]}]
  set above [dict get $lift [lindex $sinks 0]]
  set late [tcl::mathfunc::max {*}[lmap name $sinks {dict get $natural $name}]]
  set keep [expr {max(0, min([llength $chain], int(floor(($target - $late - $above) / $step))))}]
  foreach name $sinks {
    dict set lift $name [expr {[dict get $lift $name] + $keep * $step}]
  }
  foreach inst [lrange $chain $keep end] {
    lappend removals $inst
  }
  utl::info FLW 781 [format "Chain of %d from %s: %.3f ns a buffer, %d kept, %d sinks" \
    [llength $chain] [[lindex $chain 0] getName] $step $keep [llength $sinks]]
}
set predicted [dict map {name value} $natural {expr {$value + [dict get $lift $name]}}]
set earliest_allowed [expr {$target - 0.6 + 0.06}]
utl::info FLW 782 [format "Clock sinks: latest natural arrival %.3f ns, target %.3f ns, predicted %.3f to %.3f ns" \
  $latest $target [tcl::mathfunc::min {*}[dict values $predicted]] [tcl::mathfunc::max {*}[dict values $predicted]]]

# Sinks that would still come too early, or that sit with a slow edge on a
# long branch net, get a buffer of their own. The tree builder hung some
# single flops straight on branch buffers, 0.1 to 0.2 ns ahead of the
# leaves, and every leaf nearby is full at 8 sinks. The slew bound at the
# slow corner keeps the clock pins under 150 ps at the typical corner.
set early_sinks {}
dict for {name time} $predicted {
  if {$time < $earliest_allowed || [dict get $slews $name] > 0.2} {
    lappend early_sinks $name
    utl::info FLW 783 [format "%s at %.3f ns with a slew of %.3f ns gets a buffer" $name $time [dict get $slews $name]]
  }
}

if {[info exists ::env(FRF_ECO_DRY)]} {
  foreach domain [lsort -unique [lmap {net place} $clock_nets {lindex $place 1}]] {
    set times {}
    foreach {net_name place} $clock_nets {
      if {[lindex $place 1] ne $domain || [lindex $place 0] ne "clk"} {
        continue
      }
      foreach iterm [frf_loads [$block findNet $net_name]] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $predicted $name]} {
          lappend times [dict get $predicted $name]
        }
      }
    }
    if {[llength $times]} {
      puts [format "%-40s %5d sinks %.3f to %.3f" $domain [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  exit
}

# Edits from here on are tracked for the incremental route
source $::env(FRF_FLOW)/global_route.tcl
remove_fillers
lassign [frf_snapshot] places pins
global_route -start_incremental

foreach inst $removals {
  frf_remove_buffer $inst
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set count 0
foreach name $early_sinks {
  set sink [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  set source [$sink getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkdelay_[incr count]"]
  set branch [odb::dbNet_create $block "[$buffer getName]_out"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $branch
  $sink disconnect
  $sink connect $branch
  $buffer setLocation {*}[[$sink getInst] getLocation]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 785 "[llength $removals] delay buffers removed, [llength $early_sinks] sinks behind a buffer of their own"

# Clock nets over the fanout limit of 8 get a second driver, a copy of the
# first, which takes the loads on the far side of the loads' centre
foreach {net_name place} [frf_clock_nets] {
  set net [$block findNet $net_name]
  set loads [frf_loads $net]
  set driver [frf_driver $net]
  if {[llength $loads] <= 8 || $driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    continue
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set far [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $entry 1}]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set branch [odb::dbNet_create $block "${net_name}_split"]
  $branch setSigType CLOCK
  [$copy findITerm X] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setOrient [$driver getOrient]
  $copy setPlacementStatus PLACED
  utl::info FLW 786 "$net_name: [llength $far] of [llength $loads] loads to [$copy getName]"
}

# Timing with the extracted parasitics, and the port budgets from the new
# mean clock arrival. New nets have no parasitics until they are routed
# (EST-0027).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
}
set ::clock_tree_built 1
source $::env(FRF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -verbose
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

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
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set dirty [expr {![dict exists $pins $name]}]
  if {!$dirty} {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $places [$inst getName]] ||
          [dict get $places [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set dirty 1
      }
    }
    if {[lsort $names] ne [dict get $pins $name]} {
      set dirty 1
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $dirty
}
utl::info FLW 787 "$touched nets to route again"

# Nets on a non-default rule are routed again whole. When their old wires
# were kept, 83 of them came out of the detailed router with pieces of
# those wires missing, open and with no violation reported (runs/11_eco.rst).
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk
  }
}
utl::info FLW 788 "$trunk nets on a non-default rule to route again"

# Congestion is allowed here, and the detailed router clears it. Without
# that the global router spent over 25 minutes on these nets in congestion
# rounds, with no sign of an end (runs/11_eco.rst).
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route of the open nets. Antenna repair and fill cells follow in
# flow/eco_finish.tcl, from the database saved here.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
