#!/bin/sh
# The report of added cells must fail on a missing database and on a
# missing report path. Argument: a scratch folder.
set -u
work=$1
mkdir -p "$work"
failed=0
if DB_IN="$work/missing.odb" REPORT_OUT="$work/missing.txt" $LAYOUT scripts/added_cells.tcl > "$work/missing.log" 2>&1 \
    && [ -s "$work/missing.txt" ]; then
  echo "missed: a missing database passed"
  failed=1
else
  echo "caught: a missing database"
fi
if DB_IN="$work/missing.odb" $LAYOUT scripts/added_cells.tcl > "$work/unset.log" 2>&1 \
    && grep -q "report in" "$work/unset.log"; then
  echo "missed: no report path passed"
  failed=1
else
  echo "caught: no report path"
fi
exit $failed
