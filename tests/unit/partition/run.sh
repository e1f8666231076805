#!/bin/sh
# Builds the partition's unit benches with Verilator and runs every test.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/partition_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
here=$root/tests/unit/partition
rtl="$root/rtl/deskew_pkg.sv $root/rtl/clock_gate.sv $root/rtl/sram_512x64.sv $root/rtl/track_*.sv $root/rtl/partition_*.sv $root/rtl/deskew_partition.sv"
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4"
mkdir -p "$build"

# The port-level bench under a wrapper that also compares every record with the slot tables
verilator $flags --top-module partition_record_tb -Mdir "$build/partition_tb" -o partition_tb \
  $rtl "$here/sg13g2_slgcp_1.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$here/partition_tb.sv" "$here/partition_record_tb.sv" \
  > "$build/partition_tb.build.log" 2>&1 || { tail -n 30 "$build/partition_tb.build.log"; exit 1; }

# The correlator alone, at the design's window and at the largest allowed
for window in 28 44; do
  verilator $flags --top-module correlator_tb -GWINDOW_BITS=$window -Mdir "$build/correlator_$window" \
    -o correlator_tb "$root/rtl/deskew_pkg.sv" "$root/rtl/clock_gate.sv" "$root/rtl/track_correlator.sv" \
    "$here/sg13g2_slgcp_1.sv" "$here/correlator_tb.sv" > "$build/correlator_$window.build.log" 2>&1
done

status=0
run() {
  log=$build/$1.log
  shift
  "$build/partition_tb/partition_tb" "$@" > "$log" 2>&1 || status=1
  grep -h "^summary\|^BENCH" "$log" || echo "BENCH FAIL: $*, no verdict"
  grep -q "^BENCH PASS" "$log" || status=1
}

for test in workload sets slip control slots frees thresholds order bist testmode rehunt disable newest; do
  run $test.1 +test=$test +seed=1
  run $test.2 +test=$test +seed=2
done
run sets.full +test=sets +seed=3 +valid=100
run slip.full +test=slip +seed=3 +valid=100
for window in 28 44; do
  log=$build/correlator_$window.log
  "$build/correlator_$window/correlator_tb" +seed=1 > "$log" 2>&1 || status=1
  grep -h "^BENCH" "$log" || echo "BENCH FAIL: correlator $window, no verdict"
  grep -q "^BENCH PASS" "$log" || status=1
done
exit $status
