#!/bin/bash
# Scan shift simulation of every chain on the gate-level netlist (Verilator)
# Usage: scripts/scan_shift.sh [database.odb | netlist.v] [build_dir], paths from the repository root
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow/results/ihp-sg13g2/frf/base/6_final.odb}
build=${2:-build/gate/scan}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$build"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
[ -s "$design" ] || fail "no design at $design"

# Netlist
case $design in
  *.odb)
    netlist=$build/frf.v
    rm -f "$netlist"
    echo "read_db $design
write_verilog $netlist" > "$build/write_netlist.tcl"
    openroad -exit -no_splash -no_init -threads 4 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
      fail "openroad could not write the netlist, see $build/write_netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac
[ -s "$netlist" ] || fail "no netlist at $netlist"

# Cell models from the typical Liberty. read_liberty leaves out the clock gate,
# which takes the project's own model, and the SRAM takes the kit's.
yosys -q -l "$build/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $build/cells.v
" || fail "yosys could not write the cell models, see $build/cells.log"

# Chains
python3 tests/scan/scan_chains.py "$netlist" --plusargs "$build/chains.args" --members "$build/chains.txt" ||
  fail "the chains do not run from scan_in to scan_out, see above"

# The shift takes only a few thousand cycles, so the model is compiled without
# optimization to save build time
start=$(date +%s)
rm -rf "$build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module scan_shift_tb \
  -DFUNCTIONAL --x-initial unique --x-assign unique -Mdir "$build/obj" \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  "$netlist" "$build/cells.v" tests/models/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/scan/scan_shift_tb.sv > "$build/build.log" 2>&1 || fail "Verilator build, see $build/build.log"
echo "build: $(($(date +%s) - start)) s"

# Random flop contents at the start, so that a chain must be flushed to pass
status=0
"$build/obj/Vscan_shift_tb" $(cat "$build/chains.args") +verilator+rand+reset+2 +verilator+seed+11 \
  > "$build/shift.log" 2>&1 || status=$?
grep '^SCAN' "$build/shift.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $build/shift.log"
[ "$(grep -c '^SCAN PASS chain' "$build/shift.log")" -eq 8 ] || fail "not every chain passed"
grep -q '^SCAN SHIFT PASS$' "$build/shift.log" || fail "no pass line in $build/shift.log"
