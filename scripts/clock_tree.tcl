# Insertion delay and skew of every clock, mode func at the slow corner, once the tree is built,
# and the sinks that hang on a branch net of the tree instead of a leaf net
#   FRF_ODB=build/.../4_cts.odb [FRF_SPEF=...] openroad -exit -no_splash -no_init scripts/clock_tree.tcl
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

# Limits of the specification. A limit from the environment may only tighten
# one, so that a test of this script can never pass a relaxed target.
set insertion_limit 2.7
set skew_limit 0.6
set slice_plan 0.25
foreach {variable name} {insertion_limit FRF_INSERTION_LIMIT skew_limit FRF_SKEW_LIMIT} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
      puts "FAIL $name=$::env($name) is not a number at or below the specification's [set $variable] ns"
      exit 1
    }
    set $variable $::env($name)
  }
}

# Inputs
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set inputs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  constraints/frf_func.sdc $platform/setRC.tcl]
if {![info exists ::env(FRF_ODB)]} {
  puts "FAIL FRF_ODB is not set"
  exit 1
}
lappend inputs $::env(FRF_ODB)
if {[info exists ::env(FRF_SPEF)]} {
  lappend inputs $::env(FRF_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL $file not found"
    exit 1
  }
}

read_liberty [lindex $inputs 0]
read_liberty [lindex $inputs 1]
if {[catch {read_db $::env(FRF_ODB)} message]} {
  puts "FAIL database $::env(FRF_ODB) not readable: $message"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/frf_func.sdc

# Parasitics
if {[info exists ::env(FRF_SPEF)]} {
  read_spef $::env(FRF_SPEF)
  set parasitics "from $::env(FRF_SPEF)"
} else {
  # Wires as the flow routes the tree (Metal4 and Metal5), at the slow
  # corner's 1.12 times the nominal resistance and capacitance. Some nets
  # of the tree are estimated with the signal figures, so those are set too.
  source $platform/setRC.tcl
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance [expr {$resistance * 1.12}] -capacitance [expr {$capacitance * 1.12}]
    }
  }
  close $rc_file
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on Metal4/Metal5 at 1.12 x nominal RC"
}
puts "database $::env(FRF_ODB), mode func, slow corner, propagated clocks, parasitics $parasitics"
if {![info exists ::env(FRF_SPEF)] && [[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"} {
  puts "NOTE the database is routed, and an extracted SPEF (FRF_SPEF) gives the figures to judge"
}

# Origin of a clock net: {source levels}, where source is the input port that
# the net traces back to through buffers, inverters and clock gates, and
# levels counts those cells. The trace stops at any other cell.
set origins {}
set tree_buffers {}
set clock_drivers {}
set buffer_masters {}

proc clock_input {inst} {
  global buffer_masters
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $master]} {
    set cell [get_lib_cells -quiet */$master]
    dict set buffer_masters $master [expr {$cell ne "" &&
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return [list gate [$inst findITerm CLK]]
  }
  if {[dict get $buffer_masters $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return [list buffer $iterm]
      }
    }
  }
  return {}
}

proc net_origin {net} {
  global origins tree_buffers clock_drivers
  set name [$net getName]
  if {[dict exists $origins $name]} {
    return [dict get $origins $name]
  }
  set origin [list "" 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set origin [list [$bterm getName] 0]
      dict set clock_drivers [$bterm getName] 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    dict set clock_drivers [string map {\\ ""} "[$inst getName]/[[$driver getMTerm] getName]"] 1
    lassign [clock_input $inst] kind input
    if {$kind eq ""} {
      set origin [list "[$inst getName] ([[$inst getMaster] getName])" 0]
    } else {
      lassign [net_origin [$input getNet]] source levels
      set origin [list $source [expr {$levels + 1}]]
      if {$kind eq "buffer"} {
        dict set tree_buffers [$inst getName] $source
      }
    }
  }
  dict set origins $name $origin
  return $origin
}

# Sinks below a net: clock pins reached through buffers, inverters and clock
# gates. A net is a branch net when it drives such a cell with more than one
# sink below it; a sink belongs on a leaf net, below the branch's buffers.
set sinks_below_net {}
proc sinks_below {net} {
  global sinks_below_net
  set name [$net getName]
  if {[dict exists $sinks_below_net $name]} {
    return [dict get $sinks_below_net $name]
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [clock_input [$iterm getInst]] kind input
    if {$kind eq ""} {
      incr count
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [sinks_below [$output getNet]]
      }
    }
  }
  dict set sinks_below_net $name $count
  return $count
}

proc branch_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [lindex [clock_input [$iterm getInst]] 0] eq ""} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sinks_below [$output getNet]] > 1} {
        return 1
      }
    }
  }
  return 0
}

# Sinks: register clock pins and SRAM clock pins (A_CLK). Clock gates are not
# registers, and the gates' outputs lead on to their own sinks.
set macro_count 0
set macro_sinks_seen 0
foreach inst [[ord::get_db_block] getInsts] {
  incr macro_count [[$inst getMaster] isBlock]
}

foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set source [join [lmap object [get_property [get_clocks $clock] sources] {get_full_name $object}]]
  set sinks [all_registers -clock_pins -clock $clock]
  set rising [all_registers -clock_pins -rise_clock $clock]
  puts ""
  puts "clock $clock from port $source"
  if {[llength $sinks] == 0} {
    fail "$clock has no sinks"
    continue
  }
  if {[llength $rising] != [llength $sinks]} {
    fail "$clock: [expr {[llength $sinks] - [llength $rising]}] sinks on the falling edge, not measured"
  }

  # Arrival of the rising edge at every sink, late, with the SDC's derates
  set arrivals {}
  set unmeasured 0
  set strays {}
  set depth {}
  foreach pin $rising {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr unmeasured
      continue
    }
    lappend arrivals [list $arrival $name]
    lassign [net_origin [[sta::sta_to_db_pin $pin] getNet]] origin levels
    dict set depth $name $levels
    if {$origin ne $source} {
      dict set strays $origin 1
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]

  # The tree: buffers and inverters between the port and the sinks
  set buffers 0
  dict for {buffer origin} $tree_buffers {
    incr buffers [expr {$origin eq $source}]
  }
  set levels [lsort -integer [dict values $depth]]
  set macro_sinks [llength [lsearch -all -glob [lmap item $arrivals {lindex $item 1}] */A_CLK]]
  puts [format "  %d sinks (%d SRAM A_CLK), %d buffers and inverters, %d to %d cells deep" \
    [llength $sinks] $macro_sinks $buffers [lindex $levels 0] [lindex $levels end]]
  incr macro_sinks_seen $macro_sinks
  if {$buffers == 0} {
    fail "$clock: no clock tree built, the port drives its sinks and gates unbuffered"
    continue
  }
  if {$unmeasured > 0 || [llength $arrivals] == 0} {
    fail "$clock: no clock arrival at $unmeasured of [llength $rising] sinks"
    continue
  }
  foreach origin [dict keys $strays] {
    puts "  NOTE some sinks trace back to $origin instead of port $source"
  }

  # Insertion delay and skew. Skew is taken as the spread of the late
  # arrivals over every sink of the clock, latest minus earliest.
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "  insertion delay %.3f to %.3f ns, limit %.3f ns" $earliest $latest $insertion_limit]
  puts [format "  skew %.3f ns (latest minus earliest sink arrival), limit %.3f ns" $skew $skew_limit]
  puts "  earliest sinks:"
  foreach item [lrange $arrivals 0 4] {
    lassign $item arrival name
    puts [format "    %.3f ns  %s (%d cells deep)" $arrival $name [dict get $depth $name]]
  }
  puts "  latest sinks:"
  foreach item [lrange [lreverse $arrivals] 0 4] {
    lassign $item arrival name
    puts [format "    %.3f ns  %s (%d cells deep)" $arrival $name [dict get $depth $name]]
  }

  # Bank slices: each SRAM's A_CLK with its slice's own flops
  set slices 0
  for {set bank 0} {$bank < 9} {incr bank} {
    set prefix "u_banks.g_bank\[$bank\].u_bank."
    set times {}
    set macro_time missing
    foreach item $arrivals {
      lassign $item arrival name
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend times $arrival
        if {[string match */A_CLK $name]} {
          set macro_time [format "%.3f ns" $arrival]
        }
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    incr slices
    if {$slices == 1} {
      puts [format "  bank slices, SRAM A_CLK with the slice's flops (planned spread %.2f ns or less):" $slice_plan]
    }
    set spread [expr {[lindex $times end] - [lindex $times 0]}]
    puts [format "    bank %d: %4d sinks, %.3f to %.3f ns, A_CLK %s, spread %.3f ns%s" \
      $bank [llength $times] [lindex $times 0] [lindex $times end] $macro_time \
      $spread [expr {$spread > $slice_plan ? " (over the plan)" : ""}]]
    if {$macro_time eq "missing"} {
      fail "$clock: no A_CLK arrival in bank $bank"
    }
  }

  # Sinks on branch nets
  set on_branch {}
  foreach pin $rising {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [branch_net $net]} {
      lappend on_branch "[get_full_name $pin] on [$net getName]"
    }
  }
  puts "  [llength $on_branch] sinks on branch nets (nets that also drive a buffer, inverter or gate with more than one sink below)"
  foreach item [lrange $on_branch 0 4] {
    puts "    $item"
  }

  # Verdicts on the specification's targets
  set ok [expr {$latest <= $insertion_limit}]
  puts [format "%s %s insertion delay %.3f ns, limit %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $clock $latest $insertion_limit]
  set failed [expr {$failed || !$ok}]
  set ok [expr {$skew <= $skew_limit}]
  puts [format "%s %s skew %.3f ns, limit %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $clock $skew $skew_limit]
  set failed [expr {$failed || !$ok}]
  set ok [expr {[llength $on_branch] == 0}]
  puts [format "%s %s sinks on branch nets: %d" [expr {$ok ? "PASS" : "FAIL"}] $clock [llength $on_branch]]
  set failed [expr {$failed || !$ok}]
}

# A SPEF must cover every net of the clock network, since the timer would
# time an unannotated net as a bare pin load and read too little delay
puts ""
if {[info exists ::env(FRF_SPEF)]} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {}
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      incr unannotated
      if {[dict exists $clock_drivers $driver]} {
        lappend missing $driver
      }
    }
  }
  puts "$unannotated drivers without parasitics in the SPEF, [llength $missing] of them in the clock network"
  if {[llength $missing] > 0} {
    fail "clock nets missing from $::env(FRF_SPEF): [lrange $missing 0 4]"
  }
}

# Every SRAM clock pin is a sink of some clock
if {$macro_count == 0 || $macro_sinks_seen != $macro_count} {
  fail "$macro_sinks_seen SRAM clock pins measured for $macro_count SRAMs"
}

if {$failed} {
  exit 1
}
