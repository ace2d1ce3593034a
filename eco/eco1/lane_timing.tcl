# S3 timing of the product lanes in a synthesized netlist, slow corner, no wires
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_verilog $::env(FRF_NETLIST)
link_design frf

create_clock -name clk -period 9.537 [get_ports clk]

proc report_lanes {netlist_state} {
  puts "$netlist_state: [llength [get_cells *]] cells in the netlist"
  set lane 0
  while 1 {
    set prefix [format {u_lanes\.g_lane\[%d\]\.u_lane\.} $lane]
    set ends [get_cells -quiet -regexp "${prefix}prod\\\[.*"]
    if {[llength $ends] == 0} {
      break
    }
    set starts {}
    foreach name {prod_rr prod_ii prod_ri prod_ir} {
      set starts [concat $starts [get_cells -quiet -regexp "${prefix}$name\\\[.*"]]
    }
    if {[llength $starts] != 128 || [llength $ends] != 48} {
      puts "FAIL lane $lane: [llength $starts] product and [llength $ends] result register bits, 128 and 48 expected"
      exit 1
    }

    # worst path and the cells along it
    set path [find_timing_paths -from $starts -to $ends -path_delay max]
    set points [get_property $path points]
    if {[llength $points] == 0} {
      puts "FAIL lane $lane: no path from the product registers to prod"
      exit 1
    }
    set arrival [get_property [lindex $points end] arrival]
    set on_path {}
    foreach point $points {
      set instance [get_full_name [[get_property $point pin] instance]]
      if {[lsearch -exact $on_path $instance] < 0} {
        lappend on_path $instance
      }
    }

    # combinational cells between the product registers and prod
    set d_pins [get_pins -of_objects $ends -filter "lib_pin_name == D"]
    set cone 0
    foreach cell [get_fanin -to $d_pins -flat -only_cells] {
      if {![string match {sg13g2_*df*} [get_property $cell ref_name]]} {
        incr cone
      }
    }

    puts [format "%s lane %d: arrival %.3f ns, slack %.3f ns, %d cells on the path, %d cells in S3" \
      $netlist_state $lane $arrival [get_property $path slack] [expr {[llength $on_path] - 2}] $cone]
    incr lane
  }
  if {$lane == 0} {
    puts "FAIL: no product lane found"
    exit 1
  }
}

report_lanes "as synthesized"

# The floorplan stage removes ABC's buffers, so the lanes are reported without
# them too
remove_buffers
report_lanes "without buffers"
