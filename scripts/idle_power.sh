#!/bin/bash
# Idle against replay-load standard-cell power on the gate-level netlist
# Usage: scripts/idle_power.sh [database.odb] [build_dir] [parasitics.spef], paths from the repository root
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-build/flow/results/ihp-sg13g2/frf/base/6_final.odb}
build=${2:-build/gate/power}
spef=${3:-}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist
limit_pct=15
mkdir -p "$build"

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}
[ -s "$design" ] || fail "no database at $design"
[ -z "$spef" ] || [ -s "$spef" ] || fail "no parasitics at $spef"

# Netlist
rm -f "$build/frf.v"
echo "read_db $design
write_verilog $build/frf.v" > "$build/write_netlist.tcl"
openroad -exit -no_splash -no_init -threads 4 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
  fail "openroad could not write the netlist, see $build/write_netlist.log"
[ -s "$build/frf.v" ] || fail "no netlist written from $design"

# Cell models from the typical Liberty, the project's own clock gate model and the kit's SRAM model
yosys -q -l "$build/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $build/cells.v
" || fail "yosys could not write the cell models, see $build/cells.log"

# Bench on the netlist, with SAIF tracing of every cell pin
start=$(date +%s)
rm -rf "$build/obj"
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module power_window -DFUNCTIONAL --x-initial unique --x-assign unique -Mdir "$build/obj" \
  "$build/frf.v" "$build/cells.v" tests/models/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/$sram.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/frf_tb.sv tests/power/power_window.sv > "$build/build.log" 2>&1 || fail "Verilator build, see $build/build.log"
echo "build: $(($(date +%s) - start)) s"

# Whole workload first: it must pass on the netlist, and it prints its replay and idle windows
bench() {
  "$build/obj/Vpower_window" +case=workload +verilator+rand+reset+2 +verilator+seed+7 "$@"
}
bench > "$build/workload.log" 2>&1 || fail "workload run exited with $?, see $build/workload.log"
[ "$(tail -n 5 "$build/workload.log" | grep -c '^BENCH PASS$')" -eq 1 ] && ! grep -q 'BENCH FAIL' "$build/workload.log" ||
  fail "workload does not pass on the netlist, see $build/workload.log"
figure() {
  sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$build/workload.log"
}
replay_from=$(figure replay_start_ns)
replay_to=$(figure replay_end_ns)
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)
[ -n "$replay_from" ] && [ -n "$replay_to" ] && [ -n "$idle_from" ] && [ -n "$idle_to" ] ||
  fail "the workload printed no replay or idle window"
echo "replay window $replay_from to $replay_to ns, idle window $idle_from to $idle_to ns"

# Activity of each window, and of its first picosecond (see tests/power/window_activity.py)
start=$(date +%s)
pids=()
for run in "replay $replay_from $replay_to" "replay_start $replay_from $(python3 -c "print($replay_from + 0.001)")" \
  "idle $idle_from $idle_to" "idle_start $idle_from $(python3 -c "print($idle_from + 0.001)")"; do
  read -r name from to <<< "$run"
  bench +activity="$build/$name.saif" +from_ns="$from" +to_ns="$to" > "$build/$name.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "a window run failed, see $build/*.log"
done
for name in replay replay_start idle idle_start; do
  grep -q '^POWER WINDOW ' "$build/$name.log" || fail "run $name did not reach the end of its window"
done
python3 tests/power/window_activity.py "$build/replay.saif" "$build/replay_start.saif" "$build/replay_window.saif" \
  --from-ns "$replay_from" --to-ns "$replay_to" || fail "replay activity"
python3 tests/power/window_activity.py "$build/idle.saif" "$build/idle_start.saif" "$build/idle_window.saif" \
  --from-ns "$idle_from" --to-ns "$idle_to" || fail "idle activity"
echo "activity: $(($(date +%s) - start)) s"

# Power at the typical corner, as the sign-off power check uses by default
if [ -n "$spef" ]; then
  parasitics="read_spef $spef"
else
  parasitics="source ${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement"
fi
cat > "$build/power.tcl" <<EOF
read_db $design
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
read_sdc constraints/frf_func.sdc
$parasitics
foreach window {replay idle} {
  read_saif -scope power_window/bench/dut $build/\${window}_window.saif
  puts "WINDOW \$window"
  report_activity_annotation
  report_power -digits 6
}
EOF
openroad -exit -no_splash -no_init -threads 4 "$build/power.tcl" > "$build/power.log" 2>&1 ||
  fail "openroad power run, see $build/power.log"

# Standard cells are the total less the SRAMs and pads
python3 - "$build/power.log" "$limit_pct" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
limit = float(sys.argv[2])
cells = {}
for window, body in re.findall(r"^WINDOW (\w+)\n(.*?)(?=^WINDOW |\Z)", text, re.M | re.S):
    annotated = re.search(r"^saif\s+(\d+)$", body, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", body, re.M)
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M)
    macro = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M)
    pad = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)", body, re.M)
    if not (annotated and unannotated and total and macro and pad):
        sys.exit(f"IDLE POWER FAIL: {window}: no annotation or power figures in {sys.argv[1]}")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if share < 0.95:
        sys.exit(f"IDLE POWER FAIL: {window}: activity on only {100 * share:.1f}% of pins")
    cells[window] = float(total.group(1)) - float(macro.group(1)) - float(pad.group(1))
    print(f"{window}: standard cells {1e3 * cells[window]:.3f} mW, SRAMs {1e3 * float(macro.group(1)):.3f} mW, "
          f"total {1e3 * float(total.group(1)):.3f} mW, activity on {100 * share:.1f}% of pins")
if set(cells) != {"replay", "idle"}:
    sys.exit(f"IDLE POWER FAIL: windows {sorted(cells)} in {sys.argv[1]}")
ratio = 100 * cells["idle"] / cells["replay"]
verdict = "PASS" if ratio <= limit else "FAIL"
print(f"IDLE POWER {verdict}: idle {1e3 * cells['idle']:.3f} mW is {ratio:.1f}% of replay "
      f"{1e3 * cells['replay']:.3f} mW, limit {limit:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
PY
