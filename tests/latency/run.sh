#!/bin/bash
# Builds the latency harness on the RTL and holds the figure to the interval plus 6 cycles
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl_dir=${RTL_DIR:-rtl}
out=build/latency
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module latency_tb \
  -Mdir $out/obj -DFUNCTIONAL -I$rtl_dir \
  $rtl_dir/frf_pkg.sv $(ls $rtl_dir/*.sv | grep -v frf_pkg.sv) \
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/models/sg13g2_slgcp_1.v \
  tests/latency/latency_tb.sv > $out/build.log 2>&1 || { echo "LATENCY FAIL: build, see $out/build.log"; exit 1; }
for offset in 0 3 5; do
  $out/obj/Vlatency_tb +offset=$offset > $out/run_$offset.log 2>&1 || true
  python3 - $out/run_$offset.log $offset <<'PY'
import re, sys
text = open(sys.argv[1]).read()
fields = dict(re.findall(r"^(INTERVAL|WRITES|LATENCY) (-?\d+)$", text, re.M))
if len(fields) != 3:
    sys.exit(f"LATENCY FAIL: offset {sys.argv[2]}: unreadable log {sys.argv[1]}")
interval, writes, latency = (int(fields[k]) for k in ("INTERVAL", "WRITES", "LATENCY"))
bound = interval + 6
# 17 words and the tag
if writes != 18:
    sys.exit(f"LATENCY FAIL: offset {sys.argv[2]}: {writes} SRAM writes, expected 18")
verdict = "PASS" if 0 < latency <= bound else "FAIL"
print(f"LATENCY {verdict}: offset {sys.argv[2]}: {latency} cycles from acceptance to the last write, bound {bound}")
sys.exit(0 if verdict == "PASS" else 1)
PY
done
