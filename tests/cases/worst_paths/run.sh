#!/bin/sh
# The worst-path session must pass on the partition's func mode at the slow
# corner and fail on a missing SPEF, the top's SPEF, Liberty of the other
# corner and constraints that leave too few paths. The tables must come
# from its log and fail on a failed, cut, short or garbled log.
# Environment: NETLIST, SPEF (slow) and LIBS (slow) of the signed-off
# partition, TOP_SPEF, the top's, and PATHS_STA, the timer command;
# argument: a scratch folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."
timer=${PATHS_STA:-sta -no_init -no_splash -exit -threads 4}

passed=0
failed=0
pass() {
  passed=$((passed + 1))
  echo "$1"
}
miss() {
  failed=$((failed + 1))
  echo "$1"
}

# session NAME [VARIABLE=VALUE...]: the partition's func session at the slow
# corner, with the given inputs changed
session() {
  name=$1
  shift
  env LEVEL=deskew_partition SIGNOFF_MODE=func PATHS_CORNER=slow NETLIST="$NETLIST" SPEF="$SPEF" LIBS="$LIBS" "$@" \
    $timer scripts/worst_paths.tcl > "$work/$name.log" 2>&1
}

# caught STATUS NAME PATTERN: the session NAME must have failed and printed
# the pattern
caught() {
  status=$1
  if [ "$status" -ne 0 ] && grep -q "$3" "$work/$2.log"; then
    pass "caught: $2, $(grep -m 1 "$3" "$work/$2.log")"
  else
    miss "missed: $2, exit $status"
    tail -n 3 "$work/$2.log" | sed 's/^/  | /'
  fi
}

# tables NAME PATTERN: the tables of NAME.log must fail and print the pattern
tables() {
  python3 scripts/worst_paths.py --out "$work/$1.rst" "$work/$1.log" > "$work/$1.out" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$2" "$work/$1.out"; then
    pass "caught: $1 log, $(grep -m 1 "$2" "$work/$1.out")"
  else
    miss "missed: $1 log, exit $status"
  fi
}

session good
status=$?
count=$(grep -c '^path deskew_partition func slow ' "$work/good.log")
if [ "$status" -eq 0 ] && [ "$count" -eq 20 ] \
    && python3 scripts/worst_paths.py --out "$work/good.rst" "$work/good.log" > "$work/good.out" 2>&1; then
  pass "passed: the partition's func session, $count paths, $(grep '^worst' "$work/good.log")"
else
  miss "wrong: the partition's func session, exit $status, $count paths"
  tail -n 3 "$work/good.log" "$work/good.out" | sed 's/^/  | /'
fi

session missing_spef SPEF="$work/none.spef"
caught $? missing_spef "^paths error .*none.spef missing or empty"

session top_spef SPEF="$TOP_SPEF"
caught $? top_spef "^paths error .* holds no parasitics of deskew_partition"

session fast_corner PATHS_CORNER=fast
caught $? fast_corner "^paths error .* is not a fast Liberty file"

# One clock with every register, clock gate and output cut off leaves too
# few paths to time
cat > "$work/few.sdc" <<'EOF'
create_clock -name clk_track -period 8.696 [get_ports clk_track]
set_false_path -to [all_registers]
set_false_path -to [get_pins -hierarchical */GATE]
set_false_path -to [all_outputs]
EOF
session few_paths SDC="$work/few.sdc"
caught $? few_paths "^paths error deskew_partition func slow setup: [0-9]* endpoints, 10 expected"

# Logs broken from the good one
grep -v '^paths done' "$work/good.log" > "$work/cut.log"
tables cut "did not finish"
awk '!/^path .* hold 7 / { print }' "$work/good.log" > "$work/short.log"
tables short "9 hold paths of deskew_partition func slow, 10 expected"
sed '/^path .* setup 3 /s/ data=[^ ]*//' "$work/good.log" > "$work/garbled.log"
tables garbled "no data in"
cp "$work/missing_spef.log" "$work/failed.log"
tables failed "paths error"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
