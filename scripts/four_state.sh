#!/bin/sh
# Four-state simulation of frf (Icarus): no control output may be unknown after reset
# Usage: scripts/four_state.sh [rtl_dir] [build_dir], paths from the repository root
set -eu
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${2:-build/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Icarus does not take every SystemVerilog construct of the RTL, so yosys elaborates
# it to plain Verilog first. Only processes are lowered, and flops without a reset
# start unknown as in the RTL.
yosys -q -l "$build/elaborate.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $rtl/frf_pkg.sv $(ls "$rtl"/*.sv | grep -v '/frf_pkg.sv$' | tr '\n' ' ') --top frf
  hierarchy -check -top frf
  proc
  opt_clean
  write_verilog -noattr $build/frf_elaborated.v
"

iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
  "$build/frf_elaborated.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  tests/four_state/four_state_tb.sv

status=0
vvp -n "$build/four_state.vvp" > "$build/four_state.log" || status=$?
cat "$build/four_state.log"
[ "$status" -eq 0 ] && grep -q '^FOUR-STATE PASS' "$build/four_state.log"
