#!/bin/sh
# Builds and runs the lanes and banks unit testbench at LANES = 2, 3 and 4
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

for lanes in ${LANES_LIST:-2 3 4}; do
  dir=$root/build/banks/lanes$lanes
  mkdir -p "$dir"

  # package copy with the lane count changed
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$root/rtl/frf_pkg.sv" > "$dir/frf_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$dir/frf_pkg.sv"; then
    echo "FAIL lanes=$lanes: LANES not found in frf_pkg.sv"
    exit 1
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
      --timescale 1ns/1ps --x-initial unique --top-module frf_banks_tb -Mdir "$dir/obj" \
      "$dir/frf_pkg.sv" \
      "$root/rtl/frf_sram.sv" "$root/rtl/frf_bank.sv" "$root/rtl/frf_banks.sv" \
      "$root/rtl/frf_lane.sv" "$root/rtl/frf_lanes.sv" \
      "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$root/tests/banks/frf_banks_tb.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: build, see $dir/build.log"
    status=1
    continue
  fi

  # random memory contents, three seeds
  for seed in 1 2 3; do
    log=$dir/seed$seed.log
    "$dir/obj/Vfrf_banks_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
    if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS lanes=$lanes seed=$seed: $(grep '^LANES' "$log")"
    else
      echo "FAIL lanes=$lanes seed=$seed: $(grep -m1 'BENCH FAIL' "$log")"
      status=1
    fi
  done
done

exit $status
