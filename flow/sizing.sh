#!/usr/bin/env bash
# Synthesizes the block at LANES = 2, 3 and 4 with the flow's own synthesis step
# and prints the cell counts, buffers, ties and macros aside.
set -euo pipefail
cd "$(dirname "$0")/.."

lanes_list=${LANES_LIST:-"2 3 4"}
cores=${NUM_CORES:-4}

for lanes in $lanes_list; do
  work=build/sizing/lanes$lanes
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" "$work/rtl/frf_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$work/rtl/frf_pkg.sv"
  files="$PWD/$work/rtl/frf_pkg.sv $(ls $PWD/$work/rtl/*.sv | grep -v frf_pkg.sv | tr '\n' ' ')"
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$PWD/$work" NUM_CORES="$cores" VERILOG_FILES="$files" synth > "$work/synth.log" 2>&1 &
done
wait

printf "%-6s %10s %10s %10s %12s\n" LANES logic flops buffers "area_um2"
for lanes in $lanes_list; do
  stat=build/sizing/lanes$lanes/reports/ihp-sg13g2/frf/base/synth_stat.txt
  [ -f "$stat" ] || { echo "no synthesis statistics for LANES=$lanes ($stat)"; exit 1; }
  awk -v lanes="$lanes" '
    $NF ~ /^sg13g2_/ {
      count = $1; cell = $NF
      if (cell ~ /^sg13g2_(buf|tie)/) { buffers += count; next }
      logic += count
      if (cell ~ /^sg13g2_(dfrbp|sdfrbp|dfrbpq|sdfrbpq|dllr|dlhq|dfrb)/) flops += count
      area += $2
    }
    END {
      if (logic == 0) { print "unreadable statistics for LANES=" lanes; exit 1 }
      printf "%-6s %10d %10d %10d %12.0f\n", lanes, logic, flops, buffers, area
    }' "$stat"
done
