# Layer and wire RC for the flow's parasitic estimates, set for each corner.
#
# The platform's figures (its setRC.tcl, a fit on small designs) are taken as
# the nominal ones. Sign-off extracts the slow corner at 1.12 times the
# nominal capacitance and the fast corner at 0.88, with the resistance left
# nominal (flow/extract.tcl does the same).
# Against the extraction of run 19's routed database at the slow corner, the
# platform's figures gave 25% less wire capacitance over its 128,861 signal
# nets on placement estimates (13% less under 10 um, 37% less from 300 to
# 1,000 um). On global-route estimates the sum matched, but nets under 10 um
# read 2.3 times their extracted capacitance and nets from 300 to 1,000 um 26%
# less (runs/20_estimates.rst). The setup miss of 1.82 ns there sat on nets of
# 400 to 1,000 um with small drivers, which the global route's repair had
# judged on these figures. The slow corner's capacitance is therefore scaled
# by FRF_RC_SLOW_CAP; the fast corner keeps the platform's capacitance
# (1.25 x 0.88 / 1.12 is 0.98 of it). Resistance stays nominal at both, as in
# sign-off's extraction (up to run 24 it was scaled by 1.12 and 0.88).
#
# Clock wires are estimated on Metal4 and Metal5, where the tree is routed.
set frf_rc_scale [dict create \
  slow [dict create res 1.0 cap $::env(FRF_RC_SLOW_CAP)] \
  fast [dict create res 1.0 cap 1.0]]

set frf_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set frf_rc_lines [split [read $frf_rc_file] "\n"]
close $frf_rc_file

set frf_rc_count 0
foreach frf_rc_corner [dict keys $frf_rc_scale] {
  set frf_rc_res [dict get $frf_rc_scale $frf_rc_corner res]
  set frf_rc_cap [dict get $frf_rc_scale $frf_rc_corner cap]
  foreach frf_rc_line $frf_rc_lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $frf_rc_line -> layer res cap]} {
      set_layer_rc -layer $layer -resistance [expr {$res * $frf_rc_res}] \
        -capacitance [expr {$cap * $frf_rc_cap}] -corner $frf_rc_corner
      incr frf_rc_count
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)\s*$} $frf_rc_line -> via res]} {
      set_layer_rc -via $via -resistance [expr {$res * $frf_rc_res}] -corner $frf_rc_corner
      incr frf_rc_count
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} $frf_rc_line -> res cap]} {
      set_wire_rc -signal -resistance [expr {$res * $frf_rc_res}] \
        -capacitance [expr {$cap * $frf_rc_cap}] -corner $frf_rc_corner
      incr frf_rc_count
    } elseif {[regexp {^set_(layer|wire)_rc} $frf_rc_line]} {
      # The clock line is replaced by the layers below; any other is unknown
      if {![string match "set_wire_rc -clock *" $frf_rc_line]} {
        utl::error FLW 810 "set_rc.tcl: line of the platform's setRC.tcl not understood: $frf_rc_line"
      }
    }
  }
  set_wire_rc -clock -layers {Metal4 Metal5} -corner $frf_rc_corner
}
# Five metal layers, six vias and the signal wire, at each corner
if {$frf_rc_count != 24} {
  utl::error FLW 811 "set_rc.tcl: $frf_rc_count RC lines read from the platform's setRC.tcl, 24 expected"
}
utl::info FLW 812 "estimate RC: slow corner capacitance x$::env(FRF_RC_SLOW_CAP), resistance nominal at both corners"
