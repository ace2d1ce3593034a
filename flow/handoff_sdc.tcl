# Stand-alone hand-off constraints for one corner, sourced by flow/handoff.tcl
# after the mode func SDC has been read with the built tree. Each mode's SDC is
# written as one file: the files it sources are inlined, and each port budget's
# at_mean_arrival is replaced by the register clock pin that it chose in this
# session, so that a plain OpenSTA session with the block's netlist and this
# corner's SPEF times the ports exactly as sign-off does.

# Reference pins chosen by at_mean_arrival while the func SDC was read
set frf_reference {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  dict set frf_reference $clock [join [lrange [split $key ,] 1 end] ,]
}
foreach clock {clk hclk} {
  if {![dict exists $frf_reference $clock]} {
    utl::error FLW 740 "at_mean_arrival chose no reference register for $clock"
  }
}

proc frf_flat_sdc {file reference out} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
      if {$path eq "/opt/signoff/sdc.tcl"} {
        continue
      }
      puts $out "# $path"
      frf_flat_sdc $path $reference $out
      continue
    }
    if {[regexp {\[at_mean_arrival (\w+)\]} $line -> clock]} {
      set pin [string map {[ \\[ ] \\]} [dict get $reference $clock]]
      set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      regsub {\[at_mean_arrival \w+\]} $line [string map {\\ \\\\ & \\&} $words] line
    }
    puts $out $line
  }
}

foreach mode {func shift capture} {
  set path $handoff/sdc/frf_${mode}_$corner.sdc
  set out [open $path w]
  puts $out "# Mode $mode of the routed block at the $corner corner, written by flow/handoff_sdc.tcl"
  puts $out "# Port budgets count from the clock arrival at the named registers"
  puts $out "set ::clock_tree_built 1"
  frf_flat_sdc constraints/frf_$mode.sdc $frf_reference $out
  close $out
  utl::info FLW 741 "wrote $path"
}
