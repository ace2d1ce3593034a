# Every supply pin is on its net, and each net is one grid that reaches the
# block's pins
proc frf_check_supplies {args} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::warn FLW 730 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 731 "$unconnected supply pins are on no net"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}
