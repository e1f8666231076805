#!/bin/sh
# The drop map must fail on a report with no cells and on a cell outside
# the outline
set -u
work=${1:-/tmp/ir_map_test}
mkdir -p "$work"
failed=0
for csv in empty outside; do
  if python3 scripts/ir_map.py "tests/cases/ir_map/$csv.csv" VSS 1.08 5822 1464.06 "$work/$csv.ppm" > /dev/null; then
    echo "missed: $csv.csv passed"
    failed=1
  else
    echo "caught: $csv.csv"
  fi
done
exit $failed
