# Holds a floorplan or placed database and the flow's settings to the
# floorplan and scan targets of the specification. Run from the project's root:
#   FRF_STAGE=place FRF_ODB=build/.../3_place.odb openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
set placed [expr {$::env(FRF_STAGE) eq "place"}]
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FRF_ODB)
read_sdc constraints/frf_flow.sdc
source flow/scan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failed 0
set passed 0

proc result {ok what} {
  global failed passed
  if {$ok} {
    puts "PASS $what"
    incr passed
  } else {
    puts "FAIL $what"
    incr failed
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Flow settings from config.mk, with its own $(NAME) references expanded
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^(?:export\s+)?(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    while {[regexp {\$\((\w+)\)} $value -> reference] && [dict exists $settings $reference]} {
      set value [string map [list "\$($reference)" [dict get $settings $reference]] $value]
    }
    dict set settings $name [string trim $value]
  }
}
close $config

# Utilization, standard cells and macros over the core. The core is sized for
# the target from the synthesized netlist with its scan flops and tie cells,
# so the floorplan meets it to within the rounding of the core to whole rows
# and sites. Placement then adds port buffers and, for Liberty's fanout limit
# of 8, a buffer tree on every net with more loads, which may add 4 points.
# With FRF_CORE_SIZE the core is held at the outline of the RTL freeze, where
# the frozen netlist filled 46%. Two changes after the freeze fill more of it:
# the return registers of design review R18 (46.69% at run 17's floorplan) and
# the bank slices' own mapping in synthesis (46.76% at run 18's), so a held
# core may stand up to 1 point over the target, and the core itself is checked.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * [dict get $settings FRF_UTILIZATION]}]
set held [dict exists $settings FRF_CORE_SIZE]
set above [expr {($placed ? 4.0 : 0.5) + ($held ? 0.5 : 0.0)}]
if {$held} {
  lassign [dict get $settings FRF_CORE_SIZE] held_width held_height
  # The rows and sites round the core down by up to a row (3.78 um)
  result [expr {$held_width - [um [$core dx]] < 4 && $held_height - [um [$core dy]] < 4 &&
                [um [$core dx]] <= $held_width && [um [$core dy]] <= $held_height}] \
    [format "core %.2f x %.2f um, held at %s x %s um" [um [$core dx]] [um [$core dy]] $held_width $held_height]
}
result [expr {$utilization >= $target - 0.5 && $utilization <= $target + $above}] \
  [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
    $utilization $cell_area $macro_area $core_area $target]

# Aspect ratio, landscape 1.3:1, for the core and the die
foreach name {core die} box [list $core $die] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  result [expr {abs($ratio / [dict get $settings FRF_ASPECT_RATIO] - 1) < 0.01}] \
    [format "%s %.1f x %.1f um, aspect ratio %.3f" $name [um [$box dx]] [um [$box dy]] $ratio]
}

# Macros: nine of the planned SRAM, flipped MX, fixed, inside the core, in a
# 3 x 3 array in the south-east corner with the planned channels and gaps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
result [expr {[llength $macros] == 9 && $masters eq [dict get $settings FRF_MACRO]}] \
  "[llength $macros] macros of $masters"

set xs {}
set ys {}
set east 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  result [expr {[$inst getOrient] eq "MX"}] "$name orientation [$inst getOrient]"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement [$inst getPlacementStatus]"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  lappend xs [$box xMin]
  lappend ys [$box yMin]
  set east [expr {max($east, [$box xMax])}]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
result [expr {[llength $xs] == 3 && [llength $ys] == 3}] "macros in [llength $ys] rows of [llength $xs] columns"

set width [[[lindex $macros 0] getMaster] getWidth]
set height [[[lindex $macros 0] getMaster] getHeight]
result [expr {[um [expr {[$core xMax] - $east}]] < 5 && [um [expr {[lindex $ys 0] - [$core yMin]}]] < 5}] \
  [format "array %.1f um from the core's east edge and %.1f um from its south edge" \
    [um [expr {[$core xMax] - $east}]] [um [expr {[lindex $ys 0] - [$core yMin]}]]]
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
  set gap [um [expr {$right - $left - $width}]]
  result [expr {abs($gap - [dict get $settings FRF_MACRO_GAP]) < 5}] [format "column gap %.1f um" $gap]
}
foreach lower [lrange $ys 0 end-1] upper [lrange $ys 1 end] {
  set channel [um [expr {$upper - $lower - $height}]]
  result [expr {abs($channel - [dict get $settings FRF_MACRO_CHANNEL]) < 5}] [format "channel %.1f um" $channel]
}
set west_column [um [expr {[lindex $xs 0] - [$core xMin]}]]
result [expr {$west_column >= 250}] [format "west column %.1f um" $west_column]

# Keep-out: no standard cell within the halo of a macro, and the halo at most
# 20 um so that the column gaps keep room for the buses and the clock
set halo [dict get $settings FRF_MACRO_HALO]
result [expr {$halo <= 20}] "macro halo $halo um"
if {!$placed} {
  puts "NOTE keep-outs are judged after placement"
}
set intruders 0
set margin [ord::microns_to_dbu $halo]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell [$block getInsts] {
    if {!$placed || [[$cell getMaster] isBlock]} {
      continue
    }
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders standard cells inside the macro keep-outs"

# Pin sides: bins west with the test pins below them, results and AHB north,
# clocks and resets in the middle fifth of the north edge
proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}
set wrong {}
set lowest_bin [$die yMax]
set highest_test [$die yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  set west [expr {[$box xMin] == [$die xMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set middle [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) < [$die dx] / 10.0}]
  if {[string match bin_* $name]} {
    set ok $west
    set lowest_bin [expr {min($lowest_bin, [$box yMin])}]
  } elseif {[string match test_* $name] || [string match scan_* $name]} {
    set ok $west
    set highest_test [expr {max($highest_test, [$box yMax])}]
  } elseif {$name in {clk hclk rst_n ahb_hresetn}} {
    set ok [expr {$north && $middle}]
  } elseif {[string match res_* $name] || [string match ahb_* $name]} {
    set ok $north
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong $name
  }
}
result [expr {[llength $wrong] == 0}] "pin sides ([llength $wrong] misplaced: [lrange $wrong 0 5])"
result [expr {$highest_test < $lowest_bin}] "test pins below the bin pins on the west edge"

# Routing layers: signals on Metal2 to Metal5, supplies on Metal1 rails,
# Metal5 and TopMetal1, block supply pins on TopMetal1, nothing on TopMetal2
result [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" &&
              [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set supply_layers {}
set pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set pin_layers [lsort [dict keys $pin_layers]]
result [expr {$supply_layers eq {Metal1 Metal5 TopMetal1}}] "supply wires on $supply_layers"
result [expr {$pin_layers eq {TopMetal1}}] "supply pins on $pin_layers"
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
      dict set signal_pins [[$box getTechLayer] getName] 1
    }
  }
}
result [expr {[lsort [dict keys $signal_pins]] eq {Metal2 Metal3}}] "signal pins on [lsort [dict keys $signal_pins]]"

# Sign-off's feed points, where the chip's TopMetal2 straps cross ours, lie
# on a TopMetal1 strap of their own net
set straps {}
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set toml [open signoff/frf_power.toml]
set net ""
set points 0
set stray 0
foreach line [split [read $toml] "\n"] {
  regexp {^sources\.(\w+)} $line -> net
  foreach {- x y} [regexp -all -inline {\["TopMetal1", ([\d.]+), ([\d.]+)\]} $line] {
    incr points
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set found 0
    foreach box [dict get $straps $net] {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        break
      }
    }
    incr stray [expr {!$found}]
  }
}
close $toml
result [expr {$points > 0 && $stray == 0}] "$points power feed points in signoff/frf_power.toml, $stray off the TopMetal1 straps"

# Scan chains, once stitched: eight from scan_in to scan_out, 0 to 6 on clk
# and 7 on hclk, none through or ending on a synchronizer's first stage
proc next_in_chain {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]] && $depth < 8} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_in_chain $output [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$scan_flops == 0 || !$placed} {
  puts "NOTE $scan_flops scan flops, chains are stitched after global placement"
} else {
  set domains [frf_scan_domains]
  set all_flops [concat [frf_clock_flops clk] [frf_clock_flops hclk]]
  set linked 0
  foreach clock $::frf_scan_chains index {0 1 2 3 4 5 6 7} {
    set members {}
    foreach inst [dict get $domains $clock] {
      dict set members [$inst getName] 1
    }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set strays 0
    set end ""
    while {$length <= $scan_flops} {
      set next [next_in_chain $net 0]
      if {[llength $next] != 1} {
        set end "a fork or an open at [$net getName]"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      if {![dict exists $members [$object getName]]} {
        incr strays
      }
      set net [[$object findITerm Q] getNet]
    }
    incr linked $length
    result [expr {$end eq "scan_out\[$index\]" && $strays == 0 && $length > 0}] \
      "scan chain $index on $clock: $length flops, ends at $end, $strays flops of another clock or first stages"
  }
  result [expr {$linked == $scan_flops}] "$linked of $scan_flops scan flops on the eight chains"
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
