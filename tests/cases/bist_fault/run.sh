#!/bin/sh
# The BIST fault check must fail when the macro it expects is not the one
# that fails: once with no macro made faulty, once with macro 1 of
# partition 2 faulty while macro 2 of partition 1 is expected.
# Environment as for scripts/gate_sim.sh; argument: a scratch folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."

passed=0
failed=0
expect() {
  if grep -q "$2" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "caught: $1, $2"
  else
    failed=$((failed + 1))
    echo "missed: $1, $2"
  fi
}
exits_nonzero() {
  if [ "$2" -ne 0 ]; then
    passed=$((passed + 1))
    echo "caught: $1, exit $2"
  else
    failed=$((failed + 1))
    echo "missed: $1, exit 0"
  fi
}

GATE_SIM_OUT="$work/no_fault" bash scripts/gate_sim.sh bist_fault +expect_fault=6 > "$work/no_fault.log" 2>&1
exits_nonzero no_fault $?
expect no_fault "^FAIL TAP run: .*fail bits 0000\$"
expect no_fault "^FAIL AHB run: .*fail bits 0000\$"
expect no_fault "^bist_fault FAIL"

GATE_SIM_OUT="$work/other_macro" bash scripts/gate_sim.sh bist_fault +fault=9 +expect_fault=6 \
  > "$work/other_macro.log" 2>&1
exits_nonzero other_macro $?
expect other_macro "^FAIL TAP run: .*fail bits 0200\$"
expect other_macro "^FAIL AHB run: .*fail bits 0200\$"
expect other_macro "^bist_fault FAIL"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
