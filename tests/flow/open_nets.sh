#!/usr/bin/env bash
# flow/open_nets.py on a closed net, an open net and a truncated file
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/open_nets
status=0

if ! python3 flow/open_nets.py $cases/closed.spef; then
  echo "FAIL closed.spef reported open"
  status=1
fi

if python3 flow/open_nets.py $cases/open.spef; then
  echo "FAIL open.spef passed"
  status=1
fi

truncated=$(mktemp)
head -n 30 $cases/closed.spef > "$truncated"
if python3 flow/open_nets.py "$truncated"; then
  echo "FAIL a truncated file passed"
  status=1
fi
rm -f "$truncated"

[ $status -eq 0 ] && echo "PASS open_nets.py"
exit $status
