#!/bin/sh
# Builds the top-level testbench at LANES = 3 and 4 and runs the rates case
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0
cd "$root"

for lanes in ${LANES_LIST:-3 4}; do
  dir=$root/build/lanes/lanes$lanes
  mkdir -p "$dir"

  # package copy with the lane count changed
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/frf_pkg.sv > "$dir/frf_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$dir/frf_pkg.sv"; then
    echo "FAIL lanes=$lanes: LANES not found in frf_pkg.sv"
    exit 1
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module frf_tb -Mdir "$dir/obj" \
      "$dir/frf_pkg.sv" $(ls rtl/*.sv | grep -v frf_pkg.sv) \
      "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      tests/models/sg13g2_slgcp_1.v tb/frf_tb.sv > "$dir/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build, see $dir/build.log"
    status=1
    continue
  fi

  # the bench reads its case from tests/cases, so it runs from the root
  for name in ${CASES:-rates}; do
    log=$dir/$name.log
    timeout 900 "$dir/obj/Vfrf_tb" +verilator+seed+1 +case=$name > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      echo "PASS lanes=$lanes case=$name: $(grep '^case .*cycles$' "$log")"
    else
      echo "FAIL lanes=$lanes case=$name (exit $code): $(grep -m1 'BENCH FAIL\|%Error' "$log")"
      status=1
    fi
    grep "^line rate" "$log"
  done
done

exit $status
