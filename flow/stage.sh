#!/usr/bin/env bash
# Run one flow stage when the content of its inputs has changed.
# usage: flow/stage.sh STAGE OUTPUT PREVIOUS -- INPUT... -- ORFS_COMMAND...
set -euo pipefail

stage=$1
output=$2
previous=$3
shift 4

inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamps=build/flow/stamps
mkdir -p "$stamps"

# The key covers the previous stage's key, the input files' names and
# contents, and the tools' versions.
key=$(
  {
    echo "$stage"
    if [ "$previous" != none ]; then cat "$stamps/$previous.key"; fi
    for file in "${inputs[@]}"; do
      echo "$file"
      cat "$file"
    done
    openroad -version
    yosys -V
    echo "$FLOW_HOME"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$output" ] && [ -f "$stamps/$stage.key" ] && [ "$(cat "$stamps/$stage.key")" = "$key" ]; then
  echo "$stage: up to date ($output)"
  exit 0
fi

rm -f "$stamps/$stage.key"
echo "$stage: running"
"$@"
test -f "$output"
echo "$key" > "$stamps/$stage.key"
