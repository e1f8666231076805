#!/bin/sh
# The comparison of two sign-off reports must fail on a missing report and
# on one that lacks a figure. Arguments: a good report.json and a scratch
# folder.
set -u
good=$1
work=$2
mkdir -p "$work"
echo '{"name": "deskew_partition", "figures": {}, "checks": {}}' > "$work/empty.json"
failed=0
for bad in "$work/missing.json" "$work/empty.json"; do
  if python3 scripts/release_compare.py deskew_partition "$good" "$bad" > "$work/out.txt"; then
    echo "missed: $bad passed"
    failed=1
  else
    echo "caught: $(basename "$bad")"
  fi
done
exit $failed
