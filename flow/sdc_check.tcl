# A mode's constraints read without a warning, so every name matches
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FRF_ODB)

utl::teeStringBegin
source $::env(FRF_MODE_SDC)
set log [utl::teeStringEnd]
if {[regexp {WARNING|ERROR} $log]} {
  utl::error FLW 750 "$::env(FRF_MODE_SDC) does not read cleanly"
}
utl::info FLW 751 "$::env(FRF_MODE_SDC) reads cleanly"
