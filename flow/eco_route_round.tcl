# Second routing round of an ECO revision, for the nets that its detailed
# route left open (FRF_OPEN_NETS, as flow/open_nets.py lists them) and its
# antenna violations, then fill cells and the route stage's results
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_eco.odb
source $::env(FRF_FLOW)/set_rc.tcl
set ::clock_tree_built 1
source $::env(FRF_SDC)
set block [ord::get_db_block]

# Open nets, with SPEF escapes taken off
set open {}
set report [open $::env(FRF_OPEN_NETS)]
foreach line [split [read $report] "\n"] {
  if {[string match "* open nets in *" $line]} {
    break
  }
  lappend open [string map {"\\." . "\\/" /} $line]
}
close $report
if {![info exists line] || ![string match "* open nets in *" $line]} {
  utl::error FLW 870 "$::env(FRF_OPEN_NETS) holds no count of open nets"
}
set antennas [check_antennas]
utl::info FLW 871 "[llength $open] open nets, antenna violations: $antennas"

# Diodes, their names and the detailed routes (flow/route_procs.tcl): the
# earlier revisions' diodes are held under other names for the session, the
# nets of each round's new diodes are routed again from scratch, and the
# session's diodes take the revision's name after the last one.
source $::env(FRF_FLOW)/hold_clock_cells.tcl
source $::env(FRF_FLOW)/route_procs.tcl
frf_hold_diode_names
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_round_drc.rpt -verbose 1]

# The detailed router reads the routed database before any change, so that
# the detailed routes below route only the changed nets
if {[llength $open] > 0 || $antennas} {
  frf_detailed_route {*}$route_args
}

set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {[llength $open] > 0 || $antennas} {
  set diodes {}
  if {$antennas} {
    set diodes [frf_antennas "$::env(FRF_ECO_NAME) round 1" 0]
  }

  # The diodes' nets and the open nets are routed again from scratch. The
  # global router takes exactly the nets without wires.
  frf_clear_nets_of $diodes
  foreach name $open {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 872 "open net $name is not in the database"
    }
    utl::info FLW 873 "routing $name again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt
  frf_detailed_route {*}$route_args
}

# Up to two more antenna rounds. On run 14's database the first round left
# one of 12 nets.
for {set round 2} {$round <= 3 && [check_antennas]} {incr round} {
  set diodes [frf_antennas "$::env(FRF_ECO_NAME) round $round" 0]
  frf_clear_nets_of $diodes
  global_route -allow_congestion -congestion_iterations 10
  frf_detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
frf_settle_diode_names $::env(FRF_ECO_NAME)

# Fill cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
