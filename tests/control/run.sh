#!/bin/sh
# Unit testbench of the AHB slave and the clock-domain handshakes (Verilator)
# Usage: tests/control/run.sh [build_dir]
set -eu

build=${1:-build/control/unit}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_tb -Mdir "$build" \
  rtl/frf_pkg.sv rtl/frf_sync.sv rtl/frf_reset_sync.sv rtl/frf_ahb.sv \
  rtl/frf_cfg_cdc.sv rtl/frf_status_cdc.sv tests/control/control_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
"$build/Vcontrol_tb" > "$build/control_tb.log" || status=$?
cat "$build/control_tb.log"
[ "$status" -eq 0 ] && ! grep -q 'BENCH FAIL' "$build/control_tb.log" && grep -q '^BENCH PASS' "$build/control_tb.log"
