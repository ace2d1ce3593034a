#!/usr/bin/env bash
# Small layout picture of a routed database: scripts/layout_picture.tcl draws
# it offscreen, and ImageMagick scales it to 640 pixels wide with a 256-colour
# palette so that it can be committed.
# usage: scripts/layout_picture.sh DATABASE.odb OUTPUT.png
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE.odb OUTPUT.png" >&2
  exit 1
fi
odb=$1
out=$2
full=$(mktemp --suffix=.png)
trap 'rm -f "$full"' EXIT
FRF_ODB=$odb FRF_PNG=$full QT_QPA_PLATFORM=offscreen \
  openroad -gui -exit -no_splash -threads 1 "$(dirname "$0")/layout_picture.tcl"
magick "$full" -resize 640x -colors 256 "PNG8:$out"
echo "layout_picture: $out"
