# Stitch the scan chains after global placement, ordered along horizontal
# bands that alternate in direction, so each link is short
source $::env(FRF_FLOW)/scan.tcl

set block [ord::get_db_block]

proc frf_snake_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {$y / [ord::microns_to_dbu 40]}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# A port buffer, placed just inside the core next to its pin
proc frf_port_buffer {bterm name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Walk back from a scan output through its port buffer to the tie cell that
# holds it low, and let the chain's last flop drive that net's loads instead
proc frf_drive_port {bterm net chain} {
  set tie_net [$bterm getNet]
  set buffered 0
  while 1 {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      break
    }
    if {![string match sg13g2_buf_* $master]} {
      utl::error FLW 703 "[$bterm getName] is driven by $master, not by a tie cell"
    }
    set buffered 1
    set tie_net [[$driver findITerm A] getNet]
  }
  if {!$buffered} {
    set output [frf_port_buffer $bterm "scan_out_buffer_$chain"]
    [$output findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] "scan_out_buffered_$chain"]
    [$output findITerm X] connect $net
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm connect $net
    }
  }
  foreach port [$tie_net getBTerms] {
    $port connect $net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $tie_net
}

set domains [frf_scan_domains]
foreach clock [lsort -unique $::frf_scan_chains] {
  set first [lsearch $::frf_scan_chains $clock]
  set count [llength [lsearch -all $::frf_scan_chains $clock]]
  set members {}
  foreach inst [dict get $domains $clock] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend members [list {*}[frf_snake_key $inst] $inst]
    }
  }
  set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  set length [expr {([llength $members] + $count - 1) / $count}]

  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set start [expr {($chain - $first) * $length}]
    set flops [lmap entry [lrange $members $start [expr {$start + $length - 1}]] {lindex $entry 2}]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [frf_port_buffer $port "scan_in_buffer_$chain"]
    [$input findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input findITerm X] connect $net

    foreach inst $flops {
      [$inst findITerm SCD] connect $net
      set net [frf_output_net $inst Q]
    }
    frf_drive_port [$block findBTerm "scan_out\[$chain\]"] $net $chain
    utl::info FLW 704 "Scan chain $chain on $clock: [llength $flops] flops"
  }
}
