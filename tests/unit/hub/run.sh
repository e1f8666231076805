#!/bin/bash
# Lints the hub, builds its unit bench with Verilator and runs every test.
# Extra arguments go to Verilator, for example -GRECORD_DELAY=1 or
# -GREAD_LATENCY=5, and each set of them gets its own build folder.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
name=default
if [ $# -gt 0 ]; then
  name=$(echo "$*" | tr -c 'A-Za-z0-9=\n' '_' | tr '=' '_')
fi
out=$root/build/hub_unit/$name
mkdir -p "$out"

sources="$rtl/deskew_pkg.sv $rtl/hub_lane.sv $rtl/hub_slot_copy.sv $rtl/hub_aligner.sv
         $rtl/hub_scheduler.sv $rtl/hub_stream.sv $rtl/hub.sv"
bench="$here/hub_bench_pkg.sv $here/hub_partition_model.sv $here/tb_hub.sv"
tests="normal erase flush range trigger disable bist reset jump tiny backpressure drain random
       skip reload duplicate restart toggle vote quick"

# The common package's constants are unused here, so UNUSEDPARAM is left out
if ! verilator --lint-only --timing -Wall -Wno-UNUSEDPARAM --top-module hub $sources \
     > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "lint failed"
  exit 1
fi

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_hub -Mdir "$out/obj" "$@" $sources $bench > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "build failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  if timeout 600 "$out/obj/Vtb_hub" +test=$test > "$out/$test.log" 2>&1 \
     && grep -q "PASS" "$out/$test.log"; then
    passed=$((passed + 1))
    grep -E "PASS|drain:|latency:" "$out/$test.log"
  else
    failed=$((failed + 1))
    grep -E "FAIL|Error|check:|timeout|watchdog" "$out/$test.log" | head -5
    echo "hub $test: FAIL (see $out/$test.log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
