#!/usr/bin/env bash
# scripts/moved_cells.tcl on a database against itself, and against copies
# with 0.5% and 2% of its cells moved
#   tests/flow/moved_cells.sh [DATABASE]
set -u
cd "$(dirname "$0")/../.."
database=${1:-build/flow/results/ihp-sg13g2/frf/base/6_final.odb}
work=build/tests/moved_cells
openroad="openroad -exit -no_splash -no_init"
status=0

if [ ! -f "$database" ]; then
  echo "FAIL $database not found"
  exit 1
fi
mkdir -p $work

# A database against itself
if ! FRF_START_ODB=$database FRF_ODB=$database $openroad scripts/moved_cells.tcl; then
  echo "FAIL the database against itself"
  status=1
fi

# 0.5% moved, inside the limit
FRF_ODB=$database FRF_OUT=$work/moved_200.odb FRF_EVERY=200 $openroad tests/flow/move_cells.tcl || status=1
if ! FRF_START_ODB=$database FRF_ODB=$work/moved_200.odb $openroad scripts/moved_cells.tcl; then
  echo "FAIL 0.5% of the cells moved"
  status=1
fi

# 2% moved, over the limit
FRF_ODB=$database FRF_OUT=$work/moved_50.odb FRF_EVERY=50 $openroad tests/flow/move_cells.tcl || status=1
if FRF_START_ODB=$database FRF_ODB=$work/moved_50.odb $openroad scripts/moved_cells.tcl; then
  echo "FAIL 2% of the cells moved and the script passed"
  status=1
fi

rm -f $work/moved_200.odb $work/moved_50.odb
[ $status -eq 0 ] && echo "PASS moved_cells.tcl"
exit $status
