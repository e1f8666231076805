#!/usr/bin/env bash
# Gate-level checks of the netlists: gate_sim.sh scan_shift|scan_shift_sdf|reset|bist|bist_fault [PLUSARGS...]
# Inputs come from the environment: PARTITION_NETLIST, TOP_NETLIST and, for
# scan_shift, PARTITION_CHAINS and TOP_CHAINS (the stitch reports).
# TOP_IDCODE and TOP_ID (8 hex digits each) are what the TAP's IDCODE and
# the ID register must read. Without them the scan bench expects release
# 1.1's IDCODE and the BIST bench leaves ID unread.
# scan_shift_sdf runs the same bench with the cells' delays, from TOP_SDF
# and PARTITION_SDF, and also fails on a violated timing check.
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
  scan_shift_sdf) bench=scan_shift ;;
  bist_fault) bench=bist ;;
  *)
    echo "gate_sim FAIL: unknown check '$check', expected scan_shift, scan_shift_sdf, reset, bist or bist_fault"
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
if [ "$bench" = scan_shift ]; then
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

# Identification of the top: the scan bench reads IDCODE through the TAP,
# the BIST bench the ID register where TOP_ID is given
for value in ${TOP_IDCODE:-} ${TOP_ID:-}; do
  echo "$value" | grep -q -E '^[0-9A-Fa-f]{8}$' || fail "'$value' is not an identification of 8 hex digits"
done
if [ "$bench" = scan_shift ] && [ -n "${TOP_IDCODE:-}" ]; then
  set -- "+idcode=$TOP_IDCODE" "$@"
fi
if [ "$bench" = bist ] && [ -n "${TOP_ID:-}" ]; then
  set -- "+id=$TOP_ID" "$@"
fi

# Delays: the top's SDF at the top and the partition's in each copy
timed=0
if [ "$check" = scan_shift_sdf ]; then
  timed=1
  for file in ${TOP_SDF:-} ${PARTITION_SDF:-}; do
    [ -s "$file" ] || fail "missing or empty SDF: $file"
  done
  [ -n "${TOP_SDF:-}" ] && [ -n "${PARTITION_SDF:-}" ] || fail "TOP_SDF or PARTITION_SDF not set"
  grep -q '^ *(DESIGN "deskew_top")' "$TOP_SDF" || fail "$TOP_SDF is not of deskew_top"
  grep -q '^ *(DESIGN "deskew_partition")' "$PARTITION_SDF" || fail "$PARTITION_SDF is not of deskew_partition"
  partitions=$(awk '$1 == "deskew_partition" { print $2 }' "$TOP_NETLIST")
  [ -n "$partitions" ] || fail "$TOP_NETLIST holds no partition instance"

  # The simulator applies no wire delay at the input port of a module, so
  # the top's wire to each partition pin is added to the partition's wires
  # from that pin, in one more file read after the partitions' own
  awk -v partitions="$partitions" -v top_out="$out/top.sdf" -v boundary_out="$out/boundary.sdf" '
    function add(a, b,    x, y, n, m, i, sum) {
      gsub(/[()]/, "", a)
      gsub(/[()]/, "", b)
      n = split(a, x, ":")
      m = split(b, y, ":")
      if (n != m) return ""
      for (i = 1; i <= n; i++) {
        if (i > 1) sum = sum ":"
        if (x[i] != "" || y[i] != "") sum = sum sprintf("%.4f", x[i] + y[i])
      }
      return "(" sum ")"
    }
    BEGIN {
      n = split(partitions, names, " ")
      for (i = 1; i <= n; i++) partition[names[i]] = 1
    }
    FNR == 1 { file++ }
    file == 1 && $1 == "(INTERCONNECT" && $2 !~ /\// {
      ports[$2] = ports[$2] SUBSEP $0
      next
    }
    file == 1 { next }
    $1 == "(INTERCONNECT" {
      instance = $3
      sub(/\/.*/, "", instance)
      if (instance in partition) {
        pin = substr($3, length(instance) + 2)
        wires++
        if (!(pin in ports)) { unloaded++; next }
        m = split(ports[pin], lines, SUBSEP)
        for (j = 2; j <= m; j++) {
          split(lines[j], inner, " ")
          rise = add($4, inner[4])
          fall = NF > 4 ? add($5, inner[5]) : ""
          if (rise == "" || (NF > 4 && fall == "")) { print "FAIL delays not added: " $0 > "/dev/stderr"; exit 1 }
          boundary = boundary sprintf("    (INTERCONNECT %s %s/%s %s%s)\n", $2, instance, inner[3], rise, NF > 4 ? " " fall : "")
          joined++
        }
        next
      }
    }
    { print > top_out }
    END {
      if (wires == 0) { print "FAIL no wire to a partition pin in the top SDF" > "/dev/stderr"; exit 1 }
      printf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"deskew_top\")\n (DIVIDER /)\n (TIMESCALE 1ns)\n" > boundary_out
      printf " (CELL\n  (CELLTYPE \"deskew_top\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n%s   )\n  )\n )\n)\n", boundary > boundary_out
      printf "boundary: %d wires to partition pins, %d pins with no load inside, %d wires joined\n", wires, unloaded, joined
    }
  ' "$PARTITION_SDF" "$TOP_SDF" || fail "partition boundary not joined"

  {
    echo "${bench}_tb.dut $out/top.sdf"
    for partition in $partitions; do
      echo "${bench}_tb.dut.$partition $(cd "$(dirname "$PARTITION_SDF")" && pwd)/$(basename "$PARTITION_SDF")"
    done
    echo "${bench}_tb.dut $out/boundary.sdf"
  } > "$out/sdf.txt"
fi

# Run
start=$(date +%s)
if [ "$timed" -eq 1 ]; then
  rm -f "$out/violations.txt"
  (cd "$out" && gate_sim_timed "$timeout_s" files.f "${bench}_tb" sdf.txt violations.txt "$@") > "$out/sim.log" 2>&1
else
  (cd "$out" && gate_sim "$timeout_s" files.f "${bench}_tb" "$@") > "$out/sim.log" 2>&1
fi
status=$?
seconds=$(($(date +%s) - start))
cat "$out/sim.log"
[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s (log $out/sim.log)"

# A timed run reports its annotation and every violated check first
problems=""
verdict=$check
if [ "$timed" -eq 1 ]; then
  verdict=$bench
  gate_sim_annotation "$out/sim.log" "$(cut -d' ' -f2 "$out/sdf.txt" | sort -u | tr '\n' ' ')" \
    || problems="$problems, SDF not fully applied"
  gate_sim_violations "$out/violations.txt" "$out/sim.log" || problems="$problems, timing checks violated"
fi
[ "$status" -eq 0 ] || problems="$problems, simulator exit $status"
grep -q "^$verdict PASS" "$out/sim.log" || problems="$problems, no PASS verdict"
[ -z "$problems" ] || fail "${problems#, } after $seconds s (log $out/sim.log)"
[ "$timed" -eq 0 ] || echo "$check PASS: chains and timing checks"
echo "$check: $seconds s, log $out/sim.log"
