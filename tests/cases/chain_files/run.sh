#!/bin/sh
# The chain files must fail on a broken chain, on a stitch report that
# disagrees with the netlist, on a report that lacks a chain and on a
# missing netlist. Environment: PARTITION_NETLIST, TOP_NETLIST,
# PARTITION_CHAINS, TOP_CHAINS and LIBERTY (the cell and SRAM views);
# argument: a scratch folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."

liberty=""
for file in $LIBERTY; do
  liberty="$liberty --liberty $file"
done

passed=0
failed=0
# run NAME [VARIABLE=VALUE...]: the script on the inputs, some replaced,
# which must exit non-zero
run() {
  name=$1
  shift
  env PARTITION_NETLIST="$PARTITION_NETLIST" TOP_NETLIST="$TOP_NETLIST" PARTITION_CHAINS="$PARTITION_CHAINS" \
    TOP_CHAINS="$TOP_CHAINS" "$@" sh -c 'python3 scripts/chain_files.py --partition-netlist "$PARTITION_NETLIST" \
      --top-netlist "$TOP_NETLIST" --partition-report "$PARTITION_CHAINS" --top-report "$TOP_CHAINS" \
      '"$liberty"' --out "$0"' "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    passed=$((passed + 1))
    echo "caught: $name, exit $status"
  else
    failed=$((failed + 1))
    echo "missed: $name, exit 0"
  fi
}
# expect NAME PATTERN: a line of that run's output
expect() {
  if grep -q "$2" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "caught: $1, $(grep -m 1 "$2" "$work/$1.log")"
  else
    failed=$((failed + 1))
    echo "missed: $1, $2"
  fi
}

# The first flop of partition chain 1 takes its scan input from a constant
first=$(awk '$1 == "chain" && $2 == 1 && $7 == "first" { print $8 }' "$PARTITION_CHAINS" | tr -d '\\')
awk -v name="\\\\$first " '
  index($0, name) { inside = 1 }
  inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); changed = 1 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (!changed) exit 1 }
' "$PARTITION_NETLIST" > "$work/broken_partition.v" || { echo "FAIL: flop $first not found"; exit 1; }
run broken PARTITION_NETLIST="$work/broken_partition.v"
for chain in 1 7 13 19; do
  expect broken "^FAIL chain $chain is tied to 1'b0 at the scan input of"
done

# Partition chain 4 reported one flop longer
length=$(awk '$1 == "chain" && $2 == 4 { print $4 }' "$PARTITION_CHAINS")
awk '$1 == "chain" && $2 == 4 { $4 = $4 + 1 } { print }' "$PARTITION_CHAINS" > "$work/long_chains.rpt"
run long PARTITION_CHAINS="$work/long_chains.rpt"
for chain in 4 10 16 22; do
  expect long "^FAIL chain $chain: $length flops in u_partition_.*, reported $((length + 1))"
done

# The first flops of chains 25 and 26 swapped in the top's report
awk 'NR == FNR { if ($1 == "chain" && ($2 == 25 || $2 == 26)) first[$2] = $8; next }
  $1 == "chain" && $2 == 25 { $8 = first[26] }
  $1 == "chain" && $2 == 26 { $8 = first[25] }
  { print }' "$TOP_CHAINS" "$TOP_CHAINS" > "$work/swapped_chains.rpt"
run swapped TOP_CHAINS="$work/swapped_chains.rpt"
expect swapped "^FAIL chain 25: first flop"
expect swapped "^FAIL chain 26: first flop"

# A report without chain 31, and a netlist that is not there
grep -v '^chain 31 ' "$TOP_CHAINS" > "$work/short_chains.rpt"
run short TOP_CHAINS="$work/short_chains.rpt"
expect short "^FAIL .* lacks chains \[31\]"
run missing TOP_NETLIST="$work/none.v"
expect missing "^FAIL missing or empty"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
