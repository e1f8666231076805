#!/bin/sh
# Builds the bench of the released-set count (RELEASED) in cfg_shadow with
# Verilator on rtl/ and runs it: run.sh [FOLDER]. FOLDER (default
# build/released_count) takes the build and the logs. COUNTER_SHADOW names
# another cfg_shadow.sv, for the bad-input case in tests/cases/released_count.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/released_count}
shadow=${COUNTER_SHADOW:-$root/rtl/cfg_shadow.sv}
rm -rf "$out" && mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1

files="$root/rtl/cdc_sync.sv $root/rtl/handshake_ack.sv $root/rtl/clock_gate.sv $shadow
       $root/tests/unit/model/sg13g2_slgcp_1.v $root/tests/unit/released_count/released_count_tb.sv"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module released_count_tb --Mdir "$out/obj" -o released_count_tb $files > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "counter bench failed to build, see $out/build.log"
  exit 1
fi

"$out/obj/released_count_tb" > "$out/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|[0-9]+ sets sent)' "$out/run.log"
if [ "$status" -eq 0 ] && grep -q '^PASS$' "$out/run.log"; then
  exit 0
fi
echo "counter bench failed, see $out/run.log"
exit 1
