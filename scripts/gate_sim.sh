#!/usr/bin/env bash
# Gate-level checks of the netlists: gate_sim.sh scan_shift|reset|bist|bist_fault [PLUSARGS...]
# Inputs come from the environment: PARTITION_NETLIST, TOP_NETLIST and, for
# scan_shift, PARTITION_CHAINS and TOP_CHAINS (the stitch reports).
# bist_fault runs the BIST bench with +expect_fault=N, so that it passes
# only when macro N (4p+m for macro m of partition p) fails alone. +fault=N
# makes that macro faulty in the testbench.
set -u
cd "$(dirname "$0")/.."

check=${1:-}
shift || true

fail() {
  echo "$check FAIL: $*"
  exit 1
}

case "$check" in
  scan_shift | reset | bist) bench=$check ;;
  bist_fault) bench=bist ;;
  *)
    echo "gate_sim FAIL: unknown check '$check', expected scan_shift, reset, bist or bist_fault"
    exit 1
    ;;
esac
if [ "$check" = bist_fault ]; then
  printf '%s\n' "$@" | grep -q '^+expect_fault=[0-9][0-9]*$' || fail "no +expect_fault=N among the plusargs"
fi

. tools/gate_sim.sh
command -v ${GATE_SIM%% *} > /dev/null || fail "simulator '${GATE_SIM%% *}' not found"

out=${GATE_SIM_OUT:-build/gate_sim/$check}
timeout_s=${GATE_SIM_TIMEOUT:-600}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# Netlists and models
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v $pdk/sg13g2_stdcell/verilog/sg13g2_udp.v
        $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in ${PARTITION_NETLIST:-} ${TOP_NETLIST:-} $models; do
  [ -s "$file" ] || fail "missing or empty: $file"
done
[ -n "${PARTITION_NETLIST:-}" ] || fail "PARTITION_NETLIST not set"
[ -n "${TOP_NETLIST:-}" ] || fail "TOP_NETLIST not set"
grep -q '^module deskew_partition\b' "$PARTITION_NETLIST" || fail "$PARTITION_NETLIST holds no deskew_partition"
grep -q '^module deskew_top\b' "$TOP_NETLIST" || fail "$TOP_NETLIST holds no deskew_top"

{
  printf '%s\n' $models "$PARTITION_NETLIST" "$TOP_NETLIST"
  printf '%s\n' tests/gate/jtag_host.sv "tests/gate/${bench}_tb.sv"
} | sed "s|^\([^/]\)|$PWD/\1|" > "$out/files.f"

# Expected chain lengths: a partition chain, its lockup latch and the top
# flop beside the partition's scan_out, or a chain of the top's own flops
if [ "$check" = scan_shift ]; then
  for file in ${PARTITION_CHAINS:-} ${TOP_CHAINS:-}; do
    [ -s "$file" ] || fail "missing or empty stitch report: $file"
  done
  [ -n "${PARTITION_CHAINS:-}" ] && [ -n "${TOP_CHAINS:-}" ] || fail "PARTITION_CHAINS or TOP_CHAINS not set"
  awk -v partition_report="$PARTITION_CHAINS" '
    function bad(message) { print "FAIL " message > "/dev/stderr"; failed = 1; exit 1 }
    FILENAME == partition_report {
      if ($0 ~ /^[ \t]*$/) next
      if ($1 != "chain" || $3 != "length" || $5 != "lockups" || $2 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/) {
        bad("unparsed line in " FILENAME ": " $0)
      }
      part_length[$2] = $4
      part_lockups[$2] = $6
      part_chains++
      next
    }
    {
      if ($0 ~ /^[ \t]*$/) next
      if ($1 == "chain" && $3 == "length" && $5 == "lockups" && $2 ~ /^[0-9]+$/) {
        length_of[$2] = $4
        lockups_of[$2] = $6
      } else if ($1 == "chain" && $3 == "partition" && $2 ~ /^[0-9]+$/) {
        chain = $2 + 0
        port = $5
        sub(/^scan_out\[/, "", port)
        sub(/\]$/, "", port)
        if ($4 != "u_partition_" int(chain / 6) || port != chain % 6) bad("chain " chain " passes " $4 " " $5)
        if (!(port in part_length)) bad("chain " chain ": partition chain " port " not in " partition_report)
        length_of[chain] = part_length[port] + 1
        lockups_of[chain] = part_lockups[port]
      } else {
        bad("unparsed line in " FILENAME ": " $0)
      }
    }
    END {
      if (failed) exit 1
      if (part_chains != 6) bad(partition_report " lists " part_chains " chains, expected 6")
      for (chain = 0; chain < 32; chain++) {
        if (!(chain in length_of)) bad("chain " chain " missing from the stitch reports")
        print chain, length_of[chain], lockups_of[chain]
      }
    }
  ' "$PARTITION_CHAINS" "$TOP_CHAINS" > "$out/chains.txt" || fail "stitch reports not understood"
  set -- "+chains=$out/chains.txt" "$@"
fi

# Run
start=$(date +%s)
(cd "$out" && gate_sim "$timeout_s" files.f "${bench}_tb" "$@") > "$out/sim.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
cat "$out/sim.log"
[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s (log $out/sim.log)"
[ "$status" -eq 0 ] || fail "simulator exit $status after $seconds s (log $out/sim.log)"
grep -q "^$check PASS" "$out/sim.log" || fail "no PASS verdict after $seconds s (log $out/sim.log)"
echo "$check: $seconds s, log $out/sim.log"
