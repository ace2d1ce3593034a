# Arrival and slew of every register clock pin, mode func, one corner, on
# extracted parasitics. Run by flow/clock_sinks.tcl in an openroad process of
# its own for each corner, so that only that corner's Liberty is loaded.
#   FRF_ODB=... FRF_SPEF=... FRF_CORNER=slow|typ|fast FRF_REPORT=... \
#     openroad -exit -no_splash -no_init flow/clock_sinks_report.tcl
# Writes one line a pin: clock, pin, late rising arrival (ns), and the larger
# of the rising and falling slews (ns). With FRF_ELECTRICAL set, it also
# writes there one line for each pin over its Liberty capacitance or slew
# limit: kind (capacitance or slew), pin, limit and value.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(FRF_CORNER)] cell_corner macro_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root [file dirname [file dirname [file normalize [info script]]]]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $root/build/flow/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$macro_corner.lib
read_db $::env(FRF_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/frf_func.sdc
read_spef $::env(FRF_SPEF)

set channel [open $::env(FRF_REPORT) w]
set count 0
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $arrival] || ![string is double -strict $rise] ||
        ![string is double -strict $fall]} {
      puts "ERROR no arrival or slew at [get_full_name $pin]"
      exit 1
    }
    puts $channel [list $clock [get_full_name $pin] $arrival [expr {max($rise, $fall)}]]
    incr count
  }
}
close $channel
if {$count == 0} {
  puts "ERROR no register clock pins"
  exit 1
}
puts "$count register clock pins at the $::env(FRF_CORNER) corner written to $::env(FRF_REPORT)"

# Pins over their capacitance or slew limit, read from the violator reports.
# Each pin line is parsed, and the count must equal the timer's own count.
if {[info exists ::env(FRF_ELECTRICAL)]} {
  set channel [open $::env(FRF_ELECTRICAL) w]
  foreach {kind option expected} [list capacitance -max_capacitance [sta::max_capacitance_violation_count] \
                                       slew -max_slew [sta::max_slew_violation_count]] {
    set found 0
    if {$expected > 0} {
      with_output_to_variable text [list report_check_types $option -violators -digits 4]
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
          puts $channel [list $kind $pin $limit $value]
          incr found
        }
      }
    }
    if {$found != $expected} {
      puts "ERROR $found $kind violators parsed, the timer counts $expected"
      exit 1
    }
    puts "$found pins over their $kind limit at the $::env(FRF_CORNER) corner"
  }
  close $channel
}
