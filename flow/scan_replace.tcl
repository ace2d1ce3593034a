# Scan flops replace the chain members before placement, so that the placer
# and the core size see their real area. Chains are stitched after placement.
source $::env(FRF_FLOW)/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept 0
set first_stages [expr {[llength [frf_clock_flops clk]] + [llength [frf_clock_flops hclk]]}]

dict for {clock flops} [frf_scan_domains] {
  incr first_stages -[llength $flops]
  foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::frf_scan_masters $master]} {
      utl::warn FLW 701 "$name ($master) has no scan equivalent and stays out of the chains"
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $::frf_scan_masters $master]] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
  }
}
utl::info FLW 702 "Scan replacement: $replaced flops, $first_stages synchronizer first stages and $kept others left out"
