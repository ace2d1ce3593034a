# Synthesis: the flow's script, with ABC run on each module before the
# netlist is flattened.
#
# ABC maps a whole module against one required time, the arrival of its
# deepest cone, and its area recovery relaxes every other cone to that depth.
# Flat, the deepest cone of the solver set the depth of the whole design: in
# run 17 each bank's 32-bit accumulate adder came out as a 40-gate carry chain.
# Every module therefore keeps its hierarchy through mapping, so that each is
# mapped against its own deepest cone, and the netlist is flattened right after
# ABC, which names the registers as a flat synthesis does.

proc frf_keep_modules {name element op} {
  if {![info exists ::frf_kept]} {
    set ::frf_kept 1
    keep_hierarchy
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
