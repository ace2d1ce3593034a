#!/bin/sh
# Proves the lane of an ECO 1 patch equivalent to the incrementer form of the rounding
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
candidate=${1:-$root/eco/eco1/rtl.patch}
dir=$root/build/eco1/lane_equiv
rm -rf "$dir"
mkdir -p "$dir/gold/rtl" "$dir/gate/rtl"

# The incrementer form (commit f3f45a8) is the reference, the candidate patch is
# checked against it
git -C "$root" show f3f45a8:eco/eco1/rtl.patch > "$dir/reference.patch"
for side in gold gate; do
  cp "$root/rtl/frf_pkg.sv" "$root/rtl/frf_lane.sv" "$dir/$side/rtl/"
done
if ! patch -s -N -p1 -d "$dir/gold" < "$dir/reference.patch" || ! patch -s -N -p1 -d "$dir/gate" < "$candidate"; then
  echo "FAIL: a patch does not apply to rtl/frf_lane.sv"
  exit 1
fi

# Registers and wires are matched by name. The second proof cuts the product
# registers into free inputs, so the rounding and the clamp are proved for every
# value they can hold, reachable from the multipliers or not.
status=0
for lane in 0 1; do
  for form in lane cut; do
    name=lane$lane-$form
    cut=""
    if [ $form = cut ]; then
      cut="expose -cut w:prod_rr w:prod_ii w:prod_ri w:prod_ir"
    fi
    cat > "$dir/$name.ys" <<YOSYS
read_slang $dir/gold/rtl/frf_pkg.sv $dir/gold/rtl/frf_lane.sv --top frf_lane -G LANE=$lane
hierarchy -top frf_lane
rename frf_lane gold
design -stash gold
read_slang $dir/gate/rtl/frf_pkg.sv $dir/gate/rtl/frf_lane.sv --top frf_lane -G LANE=$lane
hierarchy -top frf_lane
rename frf_lane gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc
opt_clean
$cut
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct
equiv_status -assert
YOSYS
    if yosys -q -l "$dir/$name.log" -s "$dir/$name.ys" > /dev/null 2>&1 \
        && grep -q 'Equivalence successfully proven' "$dir/$name.log"; then
      echo "$name: $(grep -o '[0-9]* are proven and [0-9]* are unproven' "$dir/$name.log")"
    else
      echo "FAIL $name: not proven, see $dir/$name.log"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS: equivalent to the incrementer form"
fi
exit $status
