# Arrival and slew of every register clock pin, mode func, one corner, on
# extracted parasitics. Run by flow/clock_sinks.tcl in an openroad process of
# its own for each corner, so that only that corner's Liberty is loaded.
#   FRF_ODB=... FRF_SPEF=... FRF_CORNER=slow|typ|fast FRF_REPORT=... \
#     openroad -exit -no_splash -no_init flow/clock_sinks_report.tcl
# Writes one line a pin: clock, pin, late rising arrival (ns), and the larger
# of the rising and falling slews (ns). With FRF_ELECTRICAL set, it also
# writes there one line for each pin within 1% of its Liberty capacitance or
# slew limit or over it: kind (capacitance or slew), pin, limit and value.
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

# Pins at or near their capacitance or slew limit. The timer's violator
# report leaves out a pin a fraction of a femtofarad over its limit (ECO 1 on
# run 30: u_solver.u_reference.u_det.pair[0][32]/Q at 300.23 fF against
# 300 fF at slow, with a violator count of 0, which sign-off reports as
# over), so the timer lists its worst pins whatever their slack and the
# comparison is made here. A pin is listed when its slack is under 1% of its
# limit, so that a pin at its limit in this extraction is not over it in
# another. Every line of the report must parse, the first must carry the
# timer's worst slack, and the listing fails if the near pins may run past it.
if {[info exists ::env(FRF_ELECTRICAL)]} {
  set margin 0.01
  set max_count 1000
  set channel [open $::env(FRF_ELECTRICAL) w]
  foreach {kind option worst} [list capacitance -max_capacitance [sta::max_capacitance_check_slack] \
                                    slew -max_slew [sta::max_slew_check_slack]] {
    with_output_to_variable text [list report_check_types $option -max_count $max_count -digits 6]
    set rows {}
    set table 0
    foreach line [split $text "\n"] {
      if {[string trim $line] eq ""} continue
      if {!$table} {
        if {[regexp {^-+$} $line]} {
          set table 1
        }
        continue
      }
      if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
        puts "ERROR unparsed line in the $kind report: $line"
        exit 1
      }
      lappend rows [list $pin $limit $value $slack]
    }
    if {[llength $rows] == 0} {
      puts "ERROR no pins in the $kind report"
      exit 1
    }
    if {abs([lindex $rows 0 3] - $worst) > 1e-5} {
      puts "ERROR the $kind report's first slack [lindex $rows 0 3] is not the timer's worst $worst"
      exit 1
    }
    set found 0
    set largest 0.0
    foreach row $rows {
      lassign $row pin limit value slack
      set largest [expr {max($largest, $limit)}]
      if {$slack < $margin * $limit} {
        puts $channel [list $kind $pin $limit $value]
        incr found
      }
    }
    if {[llength $rows] == $max_count && [lindex $rows end 3] < $margin * $largest} {
      puts "ERROR more than $max_count pins may be near their $kind limit"
      exit 1
    }
    puts "$found pins within 1% of their $kind limit or over it at the $::env(FRF_CORNER) corner\
      ([llength $rows] listed, worst slack $worst)"
  }
  close $channel
}
