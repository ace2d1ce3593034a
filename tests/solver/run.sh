#!/bin/sh
# Builds and runs the frf_solver unit testbench and checks its results against the model
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=${SOLVER_BUILD:-$root/build/solver}
dir=$build/bench
mkdir -p "$dir"

python3 "$root/tests/solver/solver_cases.py" generate "$dir" || { echo "FAIL: case generation"; exit 1; }

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module frf_solver_tb -Mdir "$dir/obj" \
    "$rtl/frf_pkg.sv" "$rtl"/frf_fp_*.sv "$rtl"/frf_solver*.sv "$rtl/frf_clock_gate.sv" \
    "$root/tests/models/sg13g2_slgcp_1.v" "$root/tests/solver/frf_solver_tb.sv" > "$dir/build.log" 2>&1; then
  echo "FAIL: build, see $dir/build.log"
  exit 1
fi

"$dir/obj/Vfrf_solver_tb" +dir="$dir" > "$dir/sim.log" 2>&1

units=$build/units
mkdir -p "$units"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module solver_units_tb -Mdir "$units/obj" \
    "$rtl/frf_fp_mul.sv" "$rtl/frf_fp_div.sv" "$rtl/frf_solver_det.sv" \
    "$root/tests/solver/solver_units_tb.sv" > "$units/build.log" 2>&1; then
  echo "FAIL: unit build, see $units/build.log"
  exit 1
fi
"$units/obj/Vsolver_units_tb" > "$units/sim.log" 2>&1
grep -E "^(UNITS|mul|div|det)" "$units/sim.log" | head -10
grep -E "^(ERROR|RATE|BENCH)" "$dir/sim.log" | head -20
status=0
grep -q "^BENCH PASS$" "$dir/sim.log" || status=1
grep -q "^BENCH PASS$" "$units/sim.log" || { echo "UNITS FAIL"; status=1; }
python3 "$root/tests/solver/solver_cases.py" check "$dir" || status=1
[ $status -eq 0 ] && echo "SOLVER BENCH PASS" || echo "SOLVER BENCH FAIL"
exit $status
