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

# Root. The tree builder drove the three coarse gates, which sit beside the
# clk pin, through two levels of buffers: 0.26 ns at the slow corner on run
# 12's extraction, in front of every gated sink, while the latest sinks
# stood 10 ps over the 2.7 ns limit. The buffers between the pin and the
# gates (with any dummy load that balanced them) are removed, so that the pin
# drives the gates and the delay chains in front of them; a buffer that sits
# behind such a chain stays, and the trim below sets the chains anew.
proc frf_gates_only {net} {
  set loads [frf_loads $net]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [frf_output $inst]
    if {$master eq "sg13g2_slgcp_1"} {
      continue
    }
    if {[string match clkload* [$inst getName]] && ($output eq "NULL" || [$output getNet] eq "NULL" || [llength [frf_loads [$output getNet]]] == 0)} {
      continue
    }
    if {![string match sg13g2_buf_* $master] || $output eq "NULL" || [$output getNet] eq "NULL" ||
        ![frf_gates_only [$output getNet]]} {
      return 0
    }
  }
  return 1
}
proc frf_gates_below {net} {
  set count 0
  foreach iterm [frf_loads $net] {
    set inst [$iterm getInst]
    set output [frf_output $inst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      incr count
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [frf_gates_below [$output getNet]]
    }
  }
  return $count
}
set root_net [[$block findBTerm clk] getNet]
set root_gates [frf_gates_below $root_net]
set root_removed 0
set root_again 1
while {$root_again} {
  set root_again 0
  foreach iterm [frf_loads $root_net] {
    set inst [$iterm getInst]
    set output [frf_output $inst]
    if {[string match clkload* [$inst getName]] && ($output eq "NULL" || [$output getNet] eq "NULL" || [llength [frf_loads [$output getNet]]] == 0)} {
      utl::info FLW 796 "[$inst getName] removed from the clk pin's net"
      set dangling NULL
      if {$output ne "NULL"} {
        set dangling [$output getNet]
      }
      odb::dbInst_destroy $inst
      if {$dangling ne "NULL"} {
        odb::dbNet_destroy $dangling
      }
      incr root_removed
      set root_again 1
      break
    }
    if {![string match delaybuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
        [frf_gates_only [$output getNet]]} {
      utl::info FLW 796 "[$inst getName] removed between the clk pin and the clock gates"
      frf_remove_buffer $inst
      incr root_removed
      set root_again 1
      break
    }
  }
}
foreach iterm [frf_loads $root_net] {
  set inst [$iterm getInst]
  set output [frf_output $inst]
  set below {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set below [lmap load [frf_loads [$output getNet]] {[$load getInst] getName}]
  }
  utl::info FLW 798 "[$inst getName] ([[$inst getMaster] getName]) on the clk pin's net, driving: $below"
}
if {$root_gates != 3 || [frf_gates_below $root_net] != 3} {
  utl::error FLW 797 "The clk pin reaches $root_gates clock gates before and [frf_gates_below $root_net] after $root_removed cells were removed, not 3"
}
estimate_parasitics -placement

# Sinks on branch nets. The tree builder hangs some registers (and at times
# an SRAM clock pin) on a branch net, beside the buffers of the level below:
# a net that drives a buffer, inverter or gate with more than one sink
# beneath it. Such a sink sees the branch's long wire and its edge: run 29
# had its earliest sinks there and, once a lift buffer took the branch over,
# a clock pin 110 ps over the slew limit at the typical corner
# (runs/29_clock_sinks.rst). Each group of up to 8 such sinks within 100 um
# of each other gets a leaf buffer of the tree's leaf master at the group's
# centre, so that every sink hangs on a leaf net. The balance below reads
# the arrivals with these buffers in place.
proc frf_branch_load {iterm} {
  set inst [$iterm getInst]
  if {![frf_clock_cell $inst]} {
    return 0
  }
  set output [frf_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set count 0
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [frf_loads $current] {
      set below [$load getInst]
      if {![frf_clock_cell $below]} {
        if {[incr count] > 1} {
          return 1
        }
      } elseif {[frf_output $below] ne "NULL" && [[frf_output $below] getNet] ne "NULL"} {
        lappend pending [[frf_output $below] getNet]
      }
    }
  }
  return 0
}

# Sinks on branch nets of clk and hclk: {net sinks} for each such net
proc frf_branch_sinks {} {
  set block [ord::get_db_block]
  set found {}
  foreach {net_name place} [frf_clock_nets] {
    set net [$block findNet $net_name]
    set sinks {}
    set branch 0
    foreach iterm [frf_loads $net] {
      if {![frf_clock_cell [$iterm getInst]]} {
        lappend sinks $iterm
      } elseif {[frf_branch_load $iterm]} {
        set branch 1
      }
    }
    if {$branch && [llength $sinks]} {
      lappend found [list $net $sinks]
    }
  }
  return $found
}

proc frf_leaf_buffer {net loads name master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set leaf [odb::dbNet_create $block "${name}_out"]
  $leaf setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}

set ::frf_leaf_buffers 0
proc frf_mend_branch_sinks {when} {
  set branch_nets 0
  set branch_sinks 0
  set first $::frf_leaf_buffers
  foreach entry [frf_branch_sinks] {
    lassign $entry net sinks
    incr branch_nets
    incr branch_sinks [llength $sinks]
    set rest $sinks
    while {[llength $rest]} {
      lassign [[lindex $rest 0] getAvgXY] found seed_x seed_y
      set near [lsort -integer -index 0 [lmap iterm $rest {
        lassign [$iterm getAvgXY] found x y
        list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $iterm
      }]]
      set group {}
      set left {}
      foreach item $near {
        lassign $item distance iterm
        if {[llength $group] < 8 && $distance <= [ord::microns_to_dbu 100]} {
          lappend group $iterm
        } else {
          lappend left $iterm
        }
      }
      frf_leaf_buffer $net $group "clkleaf_[incr ::frf_leaf_buffers]" sg13g2_buf_16
      set rest $left
    }
  }
  utl::info FLW 799 "$when: $branch_sinks sinks on $branch_nets branch nets moved to [expr {$::frf_leaf_buffers - $first}] leaf buffers"
}
frf_mend_branch_sinks "After the tree"
estimate_parasitics -placement

# Balance. The tree builder matched its branches with delay chains from
# its own wire estimate, and on extracted arrivals the branches came out up
# to 0.6 ns later than needed (runs/11_eco.rst). Each chain keeps only the
# buffers that the estimated arrivals call for, taken top-down, so that the
# latest sink stays at the tree's latest arrival without chains plus a
# small margin.
set chains [lsort -real -index 0 [lmap chain [frf_chains] {
  list [frf_arrival [frf_input [lindex $chain 0]]] $chain
}]]
set natural {}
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
      dict set natural "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [frf_arrival $iterm]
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
foreach inst $removals {
  frf_remove_buffer $inst
}
# A chain removed whole hands its sinks to the net above it
frf_mend_branch_sinks "After the trim"

# Sink arrivals of clk after the trim
proc frf_sink_arrivals {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals {}
  foreach {net_name place} [frf_clock_nets] {
    if {[lindex $place 0] ne "clk"} {
      continue
    }
    foreach iterm [frf_loads [$block findNet $net_name]] {
      if {![frf_clock_cell [$iterm getInst]]} {
        dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [frf_arrival $iterm]
      }
    }
  }
  return $arrivals
}

# Earliest and latest sink below a net
proc frf_span_below {net arrivals} {
  set times [lmap iterm [frf_sinks_below $net] {
    dict get $arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  if {![llength $times]} {
    return {1e9 -1e9}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# A new buffer between a driver and some of its loads, beside the driver,
# or beside the load when it takes only one
proc frf_insert_buffer {net loads name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set branch [odb::dbNet_create $block "${name}_out"]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  set driver [frf_driver $net]
  if {$driver eq "NULL" || [llength $loads] == 1} {
    set driver [[lindex $loads 0] getInst]
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $branch
}

set arrivals [frf_sink_arrivals]
set slews [dict map {name time} $arrivals {get_property [get_pins $name] slew_max_rise}]
utl::info FLW 782 [format "Clock sinks after the trim: %.3f to %.3f ns, target %.3f ns" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target]

# Early branches are lifted where they leave the tree, each by as many
# buffers as its earliest sink needs and its latest sink allows, at about
# 0.1 ns a buffer. A branch that cannot take a whole buffer is split below.
# A buffer on a short net adds less than that, so the arrivals are read
# again and the walk repeated, three times at most.
# The skew limit is 0.6 ns. Sinks are held within 0.35 ns of the target,
# and the rest is left for the estimate, which stood within -0.15 to +0.13
# ns of run 10's extraction for 98% of the sinks. The narrower window also
# holds most bank slices near their planned 0.25 ns: with the root buffers
# gone and a window of 0.45 ns, bank 4 spread over 0.37 ns on the CTS
# database, and over 0.30 ns with 0.35.
set earliest_allowed [expr {$target - 0.35}]
set buffer_delay 0.1
set lifted 0
set single 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set arrivals [frf_sink_arrivals]
  utl::info FLW 788 [format "Pass %d: clock sinks %.3f to %.3f ns" $pass \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [frf_span_below $net $arrivals] earliest latest
    if {$earliest >= $earliest_allowed} {
      continue
    }
    set count [expr {int(ceil(($earliest_allowed - $earliest) / $buffer_delay))}]
    if {$latest + $count * $buffer_delay <= $target} {
      set branch $net
      for {set index 0} {$index < $count} {incr index} {
        set branch [frf_insert_buffer $branch [frf_loads $branch] "clklift_[incr lifted]"]
      }
      utl::info FLW 783 [format "%s: %.3f to %.3f ns, %d buffers" [$net getName] $earliest $latest $count]
      continue
    }
    foreach iterm [frf_loads $net] {
      set inst [$iterm getInst]
      if {[frf_clock_cell $inst]} {
        set output [[frf_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict get $arrivals $name] < $earliest_allowed} {
        frf_insert_buffer $net [list $iterm] "clkdelay_[incr single]"
      }
    }
  }
}

# Sinks with a slow edge on a long branch net get a buffer of their own.
# The slew bound at the slow corner keeps the clock pins under 150 ps at
# the typical corner.
dict for {name slew} $slews {
  set sink [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  set driver [frf_driver [$sink getNet]]
  if {$slew > 0.2 && ($driver eq "NULL" || ![string match clkdelay_* [$driver getName]])} {
    frf_insert_buffer [$sink getNet] [list $sink] "clkdelay_[incr single]"
    utl::info FLW 784 [format "%s with a slew of %.3f ns gets a buffer" $name $slew]
  }
}
utl::info FLW 785 "[llength $removals] delay buffers removed, $lifted buffers on early branches, $single sinks behind a buffer of their own"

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

set left [frf_branch_sinks]
set count 0
foreach entry $left {
  incr count [llength [lindex $entry 1]]
}
utl::info FLW 800 "$count sinks left on [llength $left] branch nets after the balance"

set arrivals [frf_sink_arrivals]
utl::info FLW 789 [format "Clock sinks after the balance: %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
