# Tie cells still sit on their loads until placement, so the grid check
# leaves unplaced cells out here
source $::env(FRF_FLOW)/supply_check.tcl
frf_check_supplies -floorplanning
