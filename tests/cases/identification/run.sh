#!/bin/sh
# The identification checks must fail on a value that the top does not
# hold: the scan bench expecting an IDCODE of another version, the BIST
# bench an ID of another revision, and both on a value that is not 8 hex
# digits. Environment as for scripts/gate_sim.sh; argument: a scratch
# folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."

idcode=${TOP_IDCODE:-6DE5A001}
id=${TOP_ID:-44534B06}
wrong_idcode=$(printf '%08X' $((0x$idcode ^ 0xF0000000)))
wrong_id=$(printf '%08X' $((0x$id ^ 0xFF)))

passed=0
failed=0
exits_nonzero() {
  if [ "$1" -ne 0 ]; then
    passed=$((passed + 1))
    echo "caught: exit $1 ($2)"
  else
    failed=$((failed + 1))
    echo "missed: exit 0 ($2)"
  fi
}
expect() {
  if grep -q "$2" "$1"; then
    passed=$((passed + 1))
    echo "caught: $2"
  else
    failed=$((failed + 1))
    echo "missed: $2"
  fi
}
none() {
  if grep -q "$2" "$1"; then
    failed=$((failed + 1))
    echo "missed: $2 should not be there"
  else
    passed=$((passed + 1))
    echo "caught: no line $2"
  fi
}

# IDCODE of another version
TOP_IDCODE=$wrong_idcode GATE_SIM_OUT="$work/idcode" bash scripts/gate_sim.sh scan_shift > "$work/idcode.log" 2>&1
exits_nonzero $? "IDCODE $wrong_idcode"
expect "$work/idcode.log" "^FAIL IDCODE reads $(echo "$idcode" | tr A-F a-f), expected $(echo "$wrong_idcode" | tr A-F a-f)\$"
expect "$work/idcode.log" "^scan_shift FAIL"
none "$work/idcode.log" "^FAIL chain"

# ID of another revision
TOP_ID=$wrong_id GATE_SIM_OUT="$work/id" bash scripts/gate_sim.sh bist > "$work/id.log" 2>&1
exits_nonzero $? "ID $wrong_id"
expect "$work/id.log" "^FAIL ID reads $(echo "$id" | tr A-F a-f), expected $(echo "$wrong_id" | tr A-F a-f)\$"
expect "$work/id.log" "^bist FAIL"

# Values that are not identifications
TOP_IDCODE=1DE5A0 GATE_SIM_OUT="$work/short" bash scripts/gate_sim.sh scan_shift > "$work/short.log" 2>&1
exits_nonzero $? "IDCODE of 6 digits"
expect "$work/short.log" "^scan_shift FAIL: '1DE5A0' is not an identification"
TOP_ID=0x44534B01 GATE_SIM_OUT="$work/prefix" bash scripts/gate_sim.sh bist > "$work/prefix.log" 2>&1
exits_nonzero $? "ID with a 0x prefix"
expect "$work/prefix.log" "^bist FAIL: '0x44534B01' is not an identification"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
