#!/bin/sh
# The check of the standalone constraints must pass the partition's own
# func file and fail on copies of it with an unknown port, a source line,
# a changed clock uncertainty and no case analysis, and on a missing file.
# Environment: NETLIST, SPEF and LIBS of the routed partition, and
# MODE_SDC_STA, the timer command; argument: a scratch folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."
timer=${MODE_SDC_STA:-sta -no_init -no_splash -exit -threads 4}

session() {
  MODE_SDC_STEP=$1 LEVEL=deskew_partition SIGNOFF_MODE=func SDC=constraints/deskew_partition.sdc \
    MODE_SDC="$work/$2.sdc" FIGURES="$work/figures.txt" $timer flow/write_mode_sdc.tcl > "$work/$2.log" 2>&1
}

passed=0
failed=0
# check NAME PATTERN: the check of NAME.sdc must fail and print the pattern
check() {
  session check "$1"
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$2" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "caught: $1, $(grep -m 1 "$2" "$work/$1.log")"
  else
    failed=$((failed + 1))
    echo "missed: $1, exit $status"
    grep -E '^(FAIL|PASS|Error)' "$work/$1.log" | head -n 5 | sed 's/^/  | /'
  fi
}

rm -f "$work/good.sdc" "$work/figures.txt"
if ! session write good; then
  echo "FAIL: the func constraints were not written (log $work/good.log)"
  exit 1
fi
session check good
status=$?
if [ "$status" -eq 0 ] && grep -q '^PASS deskew_partition func' "$work/good.log"; then
  passed=$((passed + 1))
  echo "passed: the file as written"
else
  failed=$((failed + 1))
  echo "wrong: the file as written fails, exit $status"
fi

sed 's/get_ports {bist_check}/get_ports {bist_chek}/' "$work/good.sdc" > "$work/unknown_port.sdc"
check unknown_port "^FAIL deskew_partition func: Warning.*'bist_chek' not found"

{ echo "source /opt/signoff/sdc.tcl"; cat "$work/good.sdc"; } > "$work/sourced.sdc"
check sourced "^FAIL deskew_partition func: sources another file"

sed 's/^set_clock_uncertainty -setup 0.261000 /set_clock_uncertainty -setup 0.061000 /' "$work/good.sdc" \
  > "$work/uncertainty.sdc"
check uncertainty "^FAIL deskew_partition func: setup all slack"

grep -v '^set_case_analysis' "$work/good.sdc" > "$work/no_case.sdc"
check no_case "^FAIL deskew_partition func: sets no case analysis"

check missing "Error"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
