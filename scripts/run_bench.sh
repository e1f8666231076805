#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run its tests: run_bench.sh [selftest | TEST ...]
set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out/logs"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
model="tb/model/tape_pkg.sv tb/model/receiver_pkg.sv tb/model/scoreboard_pkg.sv"
flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 ${VERILATOR_FLAGS:-}"
obj=$out/${OBJ_DIR:-obj}

# Verilator's closing report lines start with "- " and are not the bench's
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

if [ "${1:-}" = "selftest" ]; then
  verilator $flags --top model_selftest -Mdir "$out/selftest" -o model_selftest \
    $model tests/unit/model/model_selftest.sv > "$out/logs/selftest_build.log" 2>&1 || {
    tail -n 20 "$out/logs/selftest_build.log"; exit 1; }
  "$out/selftest/model_selftest" > "$out/logs/selftest.log" 2>&1
  grep -v '^- ' "$out/logs/selftest.log" | tail -n 3
  [ "$(verdict "$out/logs/selftest.log")" = "BENCH PASS" ]
  exit $?
fi

tests=${*:-"workload dropout skew wrap backpressure resets ahb bist tap short_sets restart repairs"}
rtl="rtl/deskew_pkg.sv $(ls rtl/*.sv | grep -v deskew_pkg.sv | tr '\n' ' ')"
verilator $flags -DFUNCTIONAL --top deskew_tb -Mdir "$obj" -o deskew_tb \
  $rtl "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  tests/unit/model/sg13g2_slgcp_1.v tests/unit/model/sg13g2_tiehi.v tests/unit/model/sg13g2_tielo.v $model tb/deskew_tb.sv > "$out/logs/build.log" 2>&1 || {
  tail -n 30 "$out/logs/build.log"; exit 1; }

passed=0
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  timeout 600 "$obj/deskew_tb" +test="$test" +period_ns=8.696 > "$out/logs/$test.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(verdict "$out/logs/$test.log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/logs/$test.log"; then
    passed=$((passed + 1))
    printf "%-14s pass  %6.1f s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-14s FAIL  %6.1f s  %s\n" "$test" "$seconds" "$(grep -m 1 'BENCH FAIL' "$out/logs/$test.log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
