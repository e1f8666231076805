#!/bin/sh
# The cell count must fail on a DEF with no placed cells and on a missing one
set -u
failed=0
for def in tests/cases/cell_classes/empty.def tests/cases/cell_classes/missing.def; do
  if python3 scripts/cell_classes.py "bad=$def" > /dev/null; then
    echo "missed: $def passed"
    failed=1
  else
    echo "caught: $def"
  fi
done
exit $failed
