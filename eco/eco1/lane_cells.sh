#!/bin/sh
# Synthesizes one product lane before and after ECO 1 and compares cells and S3 timing
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow/platforms/ihp-sg13g2
lib=$platform/lib
dir=$root/build/eco1/lane_cells
rm -rf "$dir"
mkdir -p "$dir/base" "$dir/eco"

# base RTL and the same with the patch applied
git -C "$root" archive 7bb9b90 rtl | tar -x -C "$dir/base"
git -C "$root" archive 7bb9b90 rtl | tar -x -C "$dir/eco"
(cd "$dir/eco" && git apply "$root/eco/eco1/rtl.patch")

printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > "$dir/abc.constr"

for revision in base eco; do
  work=$dir/$revision
  cat > "$work/synth.ys" <<YOSYS
read_slang $work/rtl/frf_pkg.sv $work/rtl/frf_lane.sv --top frf_lane -G LANE=0
hierarchy -check -top frf_lane
synth -flatten -booth -extra-map $flow/platforms/common/lcu_kogge_stone.v -run :fine
synth -top frf_lane -booth -run fine:
rename -wire
opt -purge
dfflibmap -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -script $flow/scripts/abc_area.script -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2 -constr $dir/abc.constr -D 9536.7
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $work/stat.txt stat -liberty $lib/sg13g2_stdcell_typ_1p20V_25C.lib
write_verilog -noattr $work/frf_lane.v
YOSYS
  yosys -q -l "$work/synth.log" -s "$work/synth.ys" > /dev/null || { echo "FAIL: synthesis, see $work/synth.log"; exit 1; }

  # S3 paths at the slow corner, wires not counted
  cat > "$work/sta.tcl" <<STA
read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $work/frf_lane.v
link_design frf_lane
create_clock -name clk -period 9.5367 [get_ports clk]
set_clock_uncertainty 0.29 [get_clocks clk]
report_checks -path_delay max -to [get_pins -of_objects [get_cells {prod\[*}] -filter "direction == input"] -format full -digits 3
STA
  sta -no_init -exit "$work/sta.tcl" > "$work/sta.txt" 2>&1 || { echo "FAIL: timing, see $work/sta.txt"; exit 1; }
done

# summary
cells() {
  sed -n 's/^ *\([0-9][0-9]*\) *[0-9.E+-]* *cells$/\1/p' "$1" | tail -n 1
}
slack() {
  awk '/slack/ {print $1}' "$1" | head -n 1
}
base_cells=$(cells "$dir/base/stat.txt")
eco_cells=$(cells "$dir/eco/stat.txt")
base_slack=$(slack "$dir/base/sta.txt")
eco_slack=$(slack "$dir/eco/sta.txt")
if [ -z "$base_cells" ] || [ -z "$eco_cells" ] || [ -z "$base_slack" ] || [ -z "$eco_slack" ]; then
  echo "FAIL: unreadable report in $dir"
  exit 1
fi
echo "lane cells: base $base_cells, ECO 1 $eco_cells, added $((eco_cells - base_cells))"
echo "S3 slack at slow, unplaced: base $base_slack ns, ECO 1 $eco_slack ns"
