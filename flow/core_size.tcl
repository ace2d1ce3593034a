# Size the core from the synthesized netlist: standard cells plus macros over
# the core at the planned utilization, in the planned aspect ratio. Flops are
# counted as the scan flops that replace them, synthesis buffers not at all,
# since the floorplan step removes them, and each tie cell once for every
# pin it holds, since the floorplan step gives each pin its own.
source $::env(FRF_FLOW)/scan.tcl

set db [ord::get_db]
set cells 0.0
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set count 1
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[string match sg13g2_tie* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set count [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  if {[dict exists $::frf_scan_masters $name]} {
    set master [$db findMaster [dict get $::frf_scan_masters $name]]
  }
  set area [expr {$count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}

set core_area [expr {($cells + $macros) / $::env(FRF_UTILIZATION)}]
set row 3.78
set site 0.48
set height [expr {$row * round(sqrt($core_area / $::env(FRF_ASPECT_RATIO)) / $row)}]
set width [expr {$site * round($height * $::env(FRF_ASPECT_RATIO) / $site)}]
set margin $::env(FRF_CORE_MARGIN)
utl::info FLW 711 [format "Core of %.2f x %.2f um at the planned utilization" $width $height]

# The outline is fixed at its size at RTL freeze (runs/outline.rst) when
# FRF_CORE_SIZE gives width and height; later netlists fill it to their own
# utilization
if {[info exists ::env(FRF_CORE_SIZE)] && [llength $::env(FRF_CORE_SIZE)] == 2} {
  lassign $::env(FRF_CORE_SIZE) width height
  utl::info FLW 712 [format "Core held at %.2f x %.2f um: %.2f%% of it is cells and macros" \
    $width $height [expr {100.0 * ($cells + $macros) / ($width * $height)}]]
}

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
utl::info FLW 710 [format "Core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" \
  $width $height $cells $macros]
