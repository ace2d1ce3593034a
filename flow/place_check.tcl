# The placed design keeps every endpoint constrained, every instance legal and
# every cell on the supply grid
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set problems [string trim [utl::teeStringEnd]]
if {$problems ne ""} {
  utl::error FLW 740 "check_setup reports unconstrained or unclocked logic"
}

set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  utl::error FLW 741 "$violations placement violations"
}

# Buffers from placement and repair join the supplies only here
global_connect
source $::env(FRF_FLOW)/supply_check.tcl
frf_check_supplies
