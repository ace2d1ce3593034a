#!/bin/sh
# Builds and runs the frf_input unit testbench, from the repository root
set -e
out=build/input/sim
mkdir -p $out
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module frf_input_tb \
  -Mdir $out rtl/frf_pkg.sv rtl/frf_input.sv tests/input/frf_input_tb.sv > $out/build.log 2>&1 || {
  cat $out/build.log
  exit 1
}
$out/Vfrf_input_tb "$@" | tee $out/run.log
grep -q "^BENCH PASS" $out/run.log && ! grep -q "BENCH FAIL" $out/run.log
