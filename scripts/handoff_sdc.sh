#!/bin/bash
# Port timing of the stand-alone hand-off SDC in plain OpenSTA against sign-off's
# Usage: scripts/handoff_sdc.sh HANDOFF SIGNOFF_OUT MODE CORNER [build_dir], CORNER one of slow, typ, fast
set -euo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 4 ] || { echo "usage: $0 HANDOFF SIGNOFF_OUT MODE CORNER [build_dir]"; exit 2; }
handoff=$1
signoff=$2
mode=$3
corner=$4
build=${5:-build/handoff_sdc/${mode}_$corner}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_1024x64_c2_bm_bist

# The SPEF keeps 6 significant digits and sign-off's facts 1 fs. On views
# that match sign-off's the slacks agreed within 0.01 ps (run 19), so 1 ps
# leaves room for rounding and still shows a reference pin or a budget that
# moved by a picosecond.
tolerance_ns=0.001

fail() {
  echo "HANDOFF SDC FAIL: $*"
  exit 1
}

case $corner in
  slow) cells=slow_1p08V_125C; macro=slow_1p08V_125C ;;
  typ) cells=typ_1p20V_25C; macro=typ_1p20V_25C ;;
  fast) cells=fast_1p32V_m40C; macro=fast_1p32V_m55C ;;
  *) fail "corner $corner is not slow, typ or fast" ;;
esac

netlist=$handoff/frf.v
spef=$handoff/spef/frf_$corner.spef
sdc=$handoff/sdc/frf_${mode}_$corner.sdc
facts=$signoff/timing/$mode/$cells/sta.tsv
cell_liberty=$platform/lib/sg13g2_stdcell_$cells.lib
sram_liberty=build/flow/lib/${sram}_$macro.lib
for file in $netlist $spef $sdc $facts $cell_liberty; do
  [ -s "$file" ] || fail "no file at $file"
done
[ -s "$sram_liberty" ] || fail "no file at $sram_liberty, which make $sram_liberty writes"
mkdir -p "$build"

# Endpoints whose worst path in sign-off's facts starts at an input port or
# ends at an output port
python3 - "$facts" "$build/signoff.tsv" "$build/endpoints.tsv" <<'PY'
import sys

facts, worst_file, endpoint_file = sys.argv[1:]
inputs = set()
worst = {}
for number, line in enumerate(open(facts), 1):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "port":
        if len(fields) < 3:
            sys.exit(f"HANDOFF SDC FAIL: {facts}:{number}: unparsed port line")
        if fields[2] == "input":
            inputs.add(fields[1])
    elif fields[0] == "slack":
        try:
            side, role, port, slack, endpoint, start = fields[1:]
            slack = float(slack)
            if side not in ("max", "min") or port not in ("0", "1"):
                raise ValueError
        except ValueError:
            sys.exit(f"HANDOFF SDC FAIL: {facts}:{number}: unparsed slack line")
        key = (side, endpoint)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, role, port, start)
if not inputs:
    sys.exit(f"HANDOFF SDC FAIL: {facts} lists no input port")
with open(worst_file, "w") as worst_out, open(endpoint_file, "w") as endpoint_out:
    for (side, endpoint), (slack, role, port, start) in sorted(worst.items()):
        if port == "1" or start in inputs:
            worst_out.write(f"{side}\t{endpoint}\t{slack:.6f}\t{start}\t{role}\n")
            endpoint_out.write(f"{side}\t{endpoint}\t{port}\n")
PY
[ -s "$build/endpoints.tsv" ] || fail "sign-off's facts in $facts give no port endpoint"

# Plain OpenSTA session
rm -f "$build/slacks.tsv"
FRF_LIBERTY="$cell_liberty $sram_liberty" FRF_NETLIST=$netlist FRF_SPEF=$spef FRF_SDC=$sdc FRF_ENDPOINTS=$build/endpoints.tsv \
  FRF_SLACKS=$build/slacks.tsv sta -no_splash -no_init -threads 4 -exit scripts/handoff_sdc.tcl \
  > "$build/sta.log" 2>&1 || fail "sta exited with $?: $(grep -m 1 '^FAIL' "$build/sta.log"), see $build/sta.log"
grep -q '^SESSION DONE$' "$build/sta.log" || fail "the session did not finish, see $build/sta.log"
! grep -q '^Error' "$build/sta.log" || fail "sta reported an error, see $build/sta.log"
echo "mode $mode, $corner corner: $sdc against $facts"
grep '^WARNINGS' "$build/sta.log"
grep '^NOT FOUND' "$build/sta.log" | head -5 || true
view_warnings=$(awk '/^WARNINGS (link|spef) / { total += $3 } END { print total + 0 }' "$build/sta.log")

# Comparison
python3 - "$build/signoff.tsv" "$build/slacks.tsv" "$tolerance_ns" "$view_warnings" <<'PY'
import sys

signoff_file, session_file, tolerance, view_warnings = sys.argv[1], sys.argv[2], float(sys.argv[3]), int(sys.argv[4])
signoff = {}
for line in open(signoff_file):
    side, endpoint, slack, start, role = line.rstrip("\n").split("\t")
    signoff[(side, endpoint)] = (float(slack), start, role)
session = {}
for number, line in enumerate(open(session_file), 1):
    try:
        side, endpoint, slack, start = line.rstrip("\n").split("\t")
        session[(side, endpoint)] = (float(slack), start)
    except ValueError:
        sys.exit(f"HANDOFF SDC FAIL: {session_file}:{number}: unparsed line")

missing = sorted(set(signoff) - set(session))
compared = sorted(set(signoff) & set(session))
differences = sorted(((session[key][0] - signoff[key][0], key) for key in compared), key=lambda item: -abs(item[0]))
over = [item for item in differences if abs(item[0]) > tolerance]
for difference, key in over[:10]:
    print(f"over: {signoff[key][2]} at {key[1]}: sign-off {signoff[key][0]:.6f} ns, here {session[key][0]:.6f} ns "
          f"({1e3 * difference:+.3f} ps)")
others = sum(session[key][1] != signoff[key][1] for key in compared)
print(f"compared {len(compared)} port endpoints ({sum(side == 'max' for side, _ in compared)} max, "
      f"{sum(side == 'min' for side, _ in compared)} min), {len(over)} over {1e3 * tolerance:g} ps, "
      f"{len(missing)} not timed, {others} with another worst startpoint")
if differences:
    difference, (side, endpoint) = differences[0]
    print(f"worst difference {1e3 * difference:+.3f} ps ({side}) at {endpoint}")
for side, label in (("max", "setup"), ("min", "hold")):
    keys = [key for key in compared if key[0] == side]
    if keys:
        here = min(keys, key=lambda key: session[key][0])
        there = min(keys, key=lambda key: signoff[key][0])
        print(f"worst {label} side port slack: here {session[here][0]:.6f} ns at {here[1]}, "
              f"sign-off {signoff[there][0]:.6f} ns at {there[1]}")
if compared and not missing and not over and not view_warnings:
    print(f"HANDOFF SDC PASS: {len(compared)} port endpoints within {1e3 * tolerance:g} ps of sign-off")
    sys.exit(0)
print(f"HANDOFF SDC FAIL: {len(over)} of {len(compared)} port endpoints over {1e3 * tolerance:g} ps, "
      f"{len(missing)} not timed, {view_warnings} warnings on linking the netlist or reading the SPEF")
sys.exit(1)
PY
