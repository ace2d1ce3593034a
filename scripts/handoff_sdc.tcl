# Plain OpenSTA session on the hand-off views, run by scripts/handoff_sdc.sh
#   FRF_LIBERTY="a.lib b.lib" FRF_NETLIST=frf.v FRF_SPEF=x.spef FRF_SDC=x.sdc
#   FRF_ENDPOINTS=endpoints.tsv FRF_SLACKS=slacks.tsv sta -no_init -exit scripts/handoff_sdc.tcl
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {FRF_LIBERTY FRF_NETLIST FRF_SPEF FRF_SDC FRF_ENDPOINTS FRF_SLACKS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# Views, as the chip reads them. Warnings while the SDC or the SPEF is read
# are counted: a pattern that matches nothing drops a constraint, and a SPEF
# node that the netlist lacks cuts its net's RC tree.
proc warnings {what command} {
  set messages [file join [file dirname $::env(FRF_SLACKS)] messages.txt]
  sta::redirect_file_begin $messages
  set failed [catch {uplevel 1 $command} message]
  sta::redirect_file_end
  set input [open $messages]
  set found [lsearch -all -inline [split [read $input] "\n"] *Warning*]
  close $input
  if {$failed} {
    fail "$what: $message"
  }
  foreach line [lrange $found 0 4] {
    puts $line
  }
  puts "WARNINGS $what [llength $found]"
  return [llength $found]
}

foreach library $::env(FRF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FRF_NETLIST)
warnings link {link_design frf}
if {[warnings sdc {read_sdc $::env(FRF_SDC)}]} {
  fail "the SDC does not read cleanly"
}
warnings spef {read_spef $::env(FRF_SPEF)}

# Endpoints to time: side, endpoint and whether it is a port
set wanted {max {} min {}}
set input [open $::env(FRF_ENDPOINTS)]
foreach line [split [read $input] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] side endpoint port
  if {$port} {
    set object [get_ports -quiet $endpoint]
  } else {
    # Instance names hold brackets that the netlist reader keeps escaped.
    # Bus bits of the pin name stay as they are.
    set slash [string last / $endpoint]
    set instance [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {$slash - 1}]]]
    set object [get_pins -quiet "$instance[string range $endpoint $slash end]"]
  }
  if {[llength $object] != 1} {
    puts "NOT FOUND $side $endpoint"
    continue
  }
  dict lappend wanted $side $object
}
close $input

# Worst path to each endpoint, over every path group
set output [open $::env(FRF_SLACKS) w]
foreach side {max min} {
  set pins [dict get $wanted $side]
  if {![llength $pins]} {
    continue
  }
  set worst {}
  foreach end [find_timing_paths -path_delay $side -to $pins -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  dict for {endpoint found} $worst {
    puts $output [join [list $side $endpoint [format %.6f [lindex $found 0]] [lindex $found 1]] "\t"]
  }
}
close $output
puts "SESSION DONE"
