# Functional ECO on the routed database of the previous revision, written as
# the route stage's result of the ECO's own flow folder
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FRF_START_ODB)
source $::env(FRF_FLOW)/set_rc.tcl
set ::clock_tree_built 1
source $::env(FRF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]
source $::env(FRF_FLOW)/hold_clock_cells.tcl
source $::env(FRF_FLOW)/route_procs.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

proc frf_eco_step {message} {
  utl::info FLW 860 "[expr {[clock seconds] - $::started}] s: $message"
}

# Fill cells out, placed again once the patch is routed
remove_fillers

# The detailed router reads the routed database before the patch, so that
# its detailed route later in this session routes only the changed nets (as
# in the repair stage, flow/route_repair.tcl)
set no_route [expr {[info exists ::env(FRF_ECO_NO_ROUTE)] && $::env(FRF_ECO_NO_ROUTE)}]
if {!$no_route} {
  frf_detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_prime_drc.rpt -verbose 1
  frf_eco_step "routed database read by the detailed router"
}

# Netlist of the database, for the patch
set dump_path $::env(OBJECTS_DIR)/eco_database.txt
set dump [open $dump_path w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set pins ""
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        append pins " [$mterm getName] [$mterm getIoType]"
      }
    }
    puts $dump "master [$master getName]$pins"
  }
}
foreach inst [$block getInsts] {
  puts $dump "inst [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $dump "pin [[$iterm getMTerm] getName] [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set box [$bterm getBBox]
    puts $dump "port [$bterm getName] [$bterm getIoType] [$net getName] [$box xCenter] [$box yCenter]"
  }
}
close $dump
frf_eco_step "database netlist written"

# The patch, from the ECO's synthesized netlist
set liberty [lsearch -inline $::env(TYP_LIB_FILES) *sg13g2_stdcell_typ*]
set patch_path $::env(OBJECTS_DIR)/eco.patch
exec python3 $::env(FRF_FLOW)/eco_patch.py --database $dump_path --netlist $::env(FRF_ECO_NETLIST) \
  --liberty $liberty --prefix "$::env(FRF_ECO_NAME)_" --patch $patch_path >@ stdout 2>@ stderr
frf_eco_step "patch computed"

# Places and connections before the edits, to find the nets to route again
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

# The global router's data, as in the repair stage: it routes no net that
# keeps its detailed wires. The layer figures are those of the route stage.
# Run 27's ECO 1 stopped with signal 11 in global_route -end_incremental, so
# the changed nets are routed as the repair stage's rounds route them.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -allow_congestion
frf_eco_step "global route of the routed database done"

# Apply the patch
proc frf_eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 861 "ECO patch names $name, which is not in the database"
  }
  return $inst
}

proc frf_eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 862 "ECO patch names net $name, which is not in the database"
  }
  return $net
}

set core [$block getCoreArea]
set counts [dict create net 0 cell 0 connect 0 connect_port 0 remove 0 hold 0]
set emptied {}
set hold_pins {}
set stitched 0
set patch [open $patch_path]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  set command [lindex $fields 0]
  switch $command {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields command name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 863 "ECO patch names cell $master_name, which is not in the library"
      }
      set inst [odb::dbInst_create $block $master $name]
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    connect {
      lassign $fields command name pin net
      set iterm [[frf_eco_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 864 "$name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend emptied [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect [frf_eco_net $net]
    }
    connect_port {
      lassign $fields command name net
      set bterm [$block findBTerm $name]
      lappend emptied [$bterm getNet]
      $bterm disconnect
      $bterm connect [frf_eco_net $net]
    }
    remove {
      set inst [frf_eco_inst [lindex $fields 1]]
      # A removed scan flop's chain is closed around it: the next flop's
      # scan input, or the scan_out port, takes the flop's own scan input
      set scan_in [$inst findITerm SCD]
      set out [$inst findITerm Q]
      if {$scan_in ne "NULL" && $out ne "NULL" && [$scan_in getNet] ne "NULL" && [$out getNet] ne "NULL"} {
        set from [$scan_in getNet]
        foreach load [[$out getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SCD"} {
            $load disconnect
            $load connect $from
            incr stitched
          }
        }
        foreach port [[$out getNet] getBTerms] {
          if {[string match scan_out* [$port getName]]} {
            $port disconnect
            $port connect $from
            incr stitched
          }
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend emptied [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    hold {
      lappend hold_pins "[lindex $fields 1]/[lindex $fields 2]"
    }
    default {
      utl::error FLW 865 "ECO patch line not understood: $line"
    }
  }
  dict incr counts $command
}
close $patch

# Nets that lost their last pin
set destroyed 0
set kept {}
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed
  } else {
    lappend kept [$net getName]
  }
}

# Cells left driving nothing once the patch moved their loads away, and the
# cones behind them. Run 28's ECO 1 kept a tie cell and an o21ai on nets of
# their own output pin alone, and the detailed route stopped on them
# (DRT-0222), and a flop of u_output whose only load the patch removed.
set dead 0
set queue $kept
while {[llength $queue] > 0} {
  set next {}
  foreach name [lsort -unique $queue] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![[lindex [$net getITerms] 0] isOutputSignal]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
          set used 1
        }
      } else {
        lappend inputs [$other getName]
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    incr dead
    foreach input [lsort -unique [concat $inputs [list $name]]] {
      set other [$block findNet $input]
      if {$other eq "NULL"} {
        continue
      }
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
        incr destroyed
      } else {
        lappend next $input
      }
    }
  }
  set queue $next
}
global_connect
frf_eco_step "patch applied: $counts, $stitched scan loads moved round removed flops, $dead cells without a load and $destroyed empty nets removed"

# Input ports that the patch has connected to logic get a buffer between, as
# the base flow buffers every read input port. ECO 2 reads bin_ovl, which the
# base and ECO 1 leave unread, and its patch put a mux on the port's net
# (sign-off's port_buffers check failed on run 31's ECO 2). Buffers, delay
# cells and diodes on a port's net are left as they are.
proc frf_eco_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$cell getType] eq "CORE_ANTENNACELL" || [regexp {^sg13g2_(buf|dlygate)} [$cell getName]]} {
        continue
      }
      lappend logic $iterm
    }
    if {[llength $logic] == 0} {
      continue
    }
    set name [$bterm getName]_eco_buffer
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    if {$inst eq "NULL" || $output eq "NULL"} {
      utl::error FLW 868 "$name or ${name}_out could not be made"
    }
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 869 "input port [$bterm getName]: $name between it and [llength $logic] logic pins"
    incr added
  }
  return $added
}
set port_buffers [frf_eco_port_buffers]
frf_eco_step "$port_buffers buffers after input ports"

# Electrical repair on placement estimates. The old nets were repaired by
# the base flow on estimates too, so this pass finds little beside the patch.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
frf_eco_step "electrical repair done"

# Setup repair of the new logic alone. The database's own cells are held
# (dont-touch), so that the repair does not reach into the base's failing
# paths. Without it, run 14's routed ECO 1 read -5.6 ns on the rounded
# products, through a ripple of 30 new X1 gates on estimated wires.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
report_worst_slack -max
repair_timing -setup -setup_margin 0.1 -repair_tns 100
report_worst_slack -max
foreach inst $held {
  $inst setDoNotTouch 0
}
frf_eco_step "setup repair of the new logic done"

# Hold at the pins that the patch drives. A hold repair of the whole design
# took in 4,284 of the base's endpoints, whose hold was closed on other
# estimates, so each pin gets delay cells of its own instead.
set hold_cells 0
foreach name $hold_pins {
  for {set step 0} {$step < 3} {incr step} {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    incr hold_cells
    insert_buffer -buffer_cell $::env(FRF_PIN_HOLD_CELL) -load_pins $pin \
      -buffer_name "$::env(FRF_ECO_NAME)_hold_$hold_cells" -net_name "$::env(FRF_ECO_NAME)_hold_net_$hold_cells"
  }
}
frf_eco_step "[llength $hold_pins] pins checked for hold, $hold_cells delay cells"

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
frf_eco_step "new cells placed"

# A cell pin alone on its net stops the detailed router (DRT-0222). Unused
# input ports, alone on their nets in the base too, route as they are.
set lone 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    utl::warn FLW 866 "net [$net getName] has one cell pin and no port"
    incr lone
  }
}
if {$lone > 0} {
  utl::error FLW 867 "$lone nets with one cell pin and no port"
}

# FRF_ECO_NO_ROUTE stops here, so that the patched netlist can be proved
# against the ECO netlist before an hour of routing
if {$no_route} {
  write_db $::env(RESULTS_DIR)/5_1_eco.odb
  frf_eco_step "written without routing"
  exit
}

# Wires of every net whose pins changed or moved are removed
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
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
  if {$dirty} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
frf_eco_step "$touched nets to route again"

global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
frf_eco_step "global route of the changed nets done"
write_db $::env(OBJECTS_DIR)/5_1_eco_placed.odb

# The changed nets are routed at double spacing, the trunk's rule is off, and
# pins without an access point are tried again (flow/route_procs.tcl)
frf_space_unrouted
frf_detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
frf_eco_step "detailed route done"

# The repair stage (flow/route_repair.tcl) follows in a session of its own,
# with its rounds on the extraction of this result
write_db $::env(RESULTS_DIR)/5_1_eco.odb
frf_eco_step "written"
