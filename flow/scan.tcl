# Scan insertion shared by the floorplan and placement hooks. Chains 0 to 6
# hold the clk flops and chain 7 the hclk flops, so no chain crosses a clock.
# The first stage of a synchronizer stays out of every chain.

set ::frf_scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::frf_scan_chains {clk clk clk clk clk clk clk hclk}

# Edge-triggered flops of a clock, as odb instances
proc frf_clock_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend flops $inst
    }
  }
  return $flops
}

# What drives an input pin: {inst INSTANCE}, {port NAME} or {}
proc frf_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list inst [$other getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  return {}
}

# A first stage takes its D from another clock's flop, from a tie cell
# (a reset synchronizer) or straight from the asynchronous reset port. The D
# is followed back through buffers and inverters: u_cfg_cdc.u_want_sync.stage1
# takes u_input.cfg_want through an inverter, and sat in chain 7 while only
# the direct driver was read (R20, doc/design_review.rst).
proc frf_first_stage {inst foreign} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [frf_driver $iterm] kind driver
    if {$kind ne "inst"} {
      return [expr {$kind eq "port" && $driver eq "rst_n"}]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master] || [dict exists $foreign [$driver getName]]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# Flops that may join a chain, as {clk {instances} hclk {instances}}
proc frf_scan_domains {} {
  foreach clock {clk hclk} {
    set flops($clock) [frf_clock_flops $clock]
  }
  set domains {}
  foreach clock {clk hclk} other {hclk clk} {
    set foreign {}
    foreach inst $flops($other) {
      dict set foreign [$inst getName] 1
    }
    set kept {}
    foreach inst $flops($clock) {
      if {![frf_first_stage $inst $foreign]} {
        lappend kept $inst
      }
    }
    dict set domains $clock $kept
  }
  return $domains
}

# The net on an output pin, made if the pin is open
proc frf_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}
