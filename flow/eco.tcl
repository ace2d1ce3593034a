# Post-route repair on the routed database: electrical and timing repair
# with extracted parasitics, and an incremental route of the nets that changed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints with the built tree. The saved SDC is not read: the timer
# crashed (ORD-2018) when constraints were read again over it.
set ::clock_tree_built 1
source $::env(FRF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]

# Parasitics extracted from the routed database by flow/extract.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Edits from here on are tracked for the incremental route
source $::env(FRF_FLOW)/global_route.tcl
remove_fillers
global_route -start_incremental

# Placement and connectivity before the edits, to find the nets to route again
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

# Repair. New nets have no parasitics until they are routed (EST-0027).
repair_design -slew_margin 30 -cap_margin 30 -verbose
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

# The detailed router breaks wires on the double-width rule that it reads
# from a saved database: a detailed route of an unchanged database left 101
# trunk nets open, with no violation reported (runs/12_clock_balance.rst).
# Their wires are removed, so that they are routed afresh and stay in the
# router's own data through the antenna rounds below, all in this session.
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk
  }
}
utl::info FLW 788 "$trunk nets on the double-width rule to route afresh"

# Congestion is allowed here, and the detailed router clears it. Without
# that the global router spent over 25 minutes on these nets in congestion
# rounds, with no sign of an end (runs/11_eco.rst).
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna rounds. The diodes' nets are routed globally with congestion
# allowed, since the detailed router refuses congested guides (DRT-0352).
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
