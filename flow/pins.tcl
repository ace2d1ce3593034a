# Pins: bins on the west edge with the test pins below them, results and
# AHB on the north edge with the clocks and resets at its middle. Each group
# is spread evenly along its part of the edge, in bit order.
proc frf_spread {ports edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set layer [expr {$edge eq "west" ? "Metal3" : "Metal2"}]
  set length [expr {$edge eq "west" ? $height : $width}]
  set step [expr {($to - $from) * $length / [llength $ports]}]
  set position [expr {$from * $length + $step / 2}]
  foreach port $ports {
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $layer -location [list 0 $position] -pin_size {0.9 0.2} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $position $height] -pin_size {0.2 0.9} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc frf_ports {pattern} {
  return [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]]
}

frf_spread [concat [frf_ports test_*] [frf_ports scan_*]] west 0.02 0.10
frf_spread [concat [frf_ports bin_data*] [frf_ports bin_line*] [frf_ports bin_sof] \
  [frf_ports bin_eof] [frf_ports bin_ovl] [frf_ports bin_valid] [frf_ports bin_ready]] west 0.15 0.98
frf_spread [frf_ports res_*] north 0.05 0.45
frf_spread {clk rst_n hclk ahb_hresetn} north 0.47 0.53
frf_spread [lsearch -all -inline -not [frf_ports ahb_*] ahb_hresetn] north 0.55 0.95
