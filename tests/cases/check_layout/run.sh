#!/bin/sh
# The layout check must fail on a routed partition with a scan chain cut
# and with thousands of cells renamed as hold repair names its buffers,
# on one whose cells are too large for its outline,
# and, given the top, on a top with one partition moved 20 um east.
# Arguments: the routed partition's DEF, a scratch folder, and optionally
# the top's DEF and the partition's LEF.
set -u
def=$1
work=$2
top_def=${3:-}
block_lef=${4:-}
openroad="${OPENROAD:-openroad} -exit -no_init -threads ${THREADS:-4}"
mkdir -p "$work"

# The first scan input in the netlist loses its net, and every cell that
# synthesis named _N_ becomes holdN
sed -e '0,/ SCD )/s/( [^ ]* SCD ) //' \
    -e 's/\([-(] \)_\([0-9]*\)_ /\1hold99\2 /g' \
    "$def" > "$work/bad_partition.def"
LEVEL=deskew_partition DEF="$work/bad_partition.def" CONFIG=flow/deskew_partition/config.mk \
  $openroad scripts/check_layout.tcl > "$work/partition.log" 2>&1
partition_status=$?

# Every scan flop swapped for the larger one with both outputs, which adds
# about 8% of the cells' area: the routed utilization leaves its window of
# 52.5% to 53.5%
sed -e 's/ sg13g2_sdfrbpq_1 / sg13g2_sdfrbp_2 /' "$def" > "$work/large_partition.def"
LEVEL=deskew_partition DEF="$work/large_partition.def" CONFIG=flow/deskew_partition/config.mk \
  $openroad scripts/check_layout.tcl > "$work/large.log" 2>&1
large_status=$?

if [ -n "$top_def" ]; then
  awk '/^ *- u_partition_3 deskew_partition / { $(NF-4) += 20000 } { print }' "$top_def" > "$work/bad_top.def"
  LEVEL=deskew_top DEF="$work/bad_top.def" CONFIG=flow/deskew_top/config.mk BLOCK_LEF="$block_lef" \
    $openroad scripts/check_layout.tcl > "$work/top.log" 2>&1
  top_status=$?
fi

passed=0
failed=0
expect() {
  if grep -q "$2" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "caught: $2"
  else
    failed=$((failed + 1))
    echo "missed: $2"
  fi
}
exits() {
  if [ "$2" -ne 0 ]; then
    passed=$((passed + 1))
    echo "caught: the check exits $2 on the $1"
  else
    failed=$((failed + 1))
    echo "missed: the check exits 0 on the $1"
  fi
}
exits partition $partition_status
expect partition "FAIL scan/chains"
expect partition "FAIL scan/balance"
expect partition "FAIL hold/area"
exits "partition with larger flops" $large_status
expect large "FAIL utilization"
if [ -n "$top_def" ]; then
  exits top $top_status
  expect top "FAIL channels"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
