# Synthesis: the flow's script, with the modules in FRF_SYNTH_KEEP mapped by ABC
# on their own before the netlist is flattened.
#
# ABC maps a module against one required time, the arrival of its deepest
# cone, and its area recovery relaxes every other cone to that depth. Flat, the
# deepest cone of the solver set the depth of the whole design, and in run 17
# each bank's 32-bit accumulate adder came out as a 40-gate carry chain into
# its SRAM's A_DIN. A delay target does not help, since ABC drops one that the
# deepest cone cannot meet. The listed modules therefore keep their hierarchy
# through mapping, and the netlist is flattened right after ABC, which names
# the registers as a flat synthesis does. Mapping every module so took the
# netlist over the size limit (runs/18_module_mapping.rst).

proc frf_keep_modules {name element op} {
  if {![info exists ::frf_kept]} {
    set ::frf_kept 1
    foreach pattern $::env(FRF_SYNTH_KEEP) {
      keep_hierarchy $pattern
    }
  }
}

proc frf_flatten_after_abc {name element op} {
  if {[info commands ::frf_splitnets] eq ""} {
    rename ::splitnets ::frf_splitnets
    proc ::splitnets {args} {
      setattr -mod -unset keep_hierarchy
      flatten
      opt_clean -purge
      frf_splitnets {*}$args
    }
  }
}

trace add variable ::synth_full_args write frf_keep_modules
trace add variable ::abc_args write frf_flatten_after_abc
source $::env(SCRIPTS_DIR)/synth.tcl
