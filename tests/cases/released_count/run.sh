#!/bin/sh
# The counter bench must fail on a released-set count whose bit 10 is stuck
# at 0 (stuck_bit.sed on a copy of rtl/cfg_shadow.sv), so the count restarts
# after 1023 and bits 10 to 15 never rise. Argument: a scratch folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."
here=tests/cases/released_count

sed -f $here/stuck_bit.sed rtl/cfg_shadow.sv > "$work/cfg_shadow.sv"
if cmp -s rtl/cfg_shadow.sv "$work/cfg_shadow.sv"; then
  echo "FAIL: the counter's increment was not found in rtl/cfg_shadow.sv"
  exit 1
fi

COUNTER_SHADOW="$work/cfg_shadow.sv" sh tests/unit/released_count/run.sh "$work/bench" > "$work/check.log" 2>&1
status=$?

passed=0
failed=0
if [ "$status" -ne 0 ]; then
  passed=$((passed + 1))
  echo "caught: exit $status"
else
  failed=$((failed + 1))
  echo "missed: exit 0"
fi
for line in "^FAIL 2^10: RELEASED reads 0000 after 1024 sets" "^FAIL bits not seen to rise fc00" "^counter bench failed"; do
  if grep -q "$line" "$work/check.log"; then
    passed=$((passed + 1))
    echo "caught: $line"
  else
    failed=$((failed + 1))
    echo "missed: $line"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
