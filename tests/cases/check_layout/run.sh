#!/bin/sh
# The layout check must fail on a routed partition with a scan chain cut
# and with thousands of cells renamed as hold repair names its buffers,
# on one whose cells are too large for its outline,
# and, given the top, on a top with one partition moved 20 um east.
# Spare cells get one fault a copy (spare_fault.tcl): two islands' ties
# traded and a spare input's diode removed in the partition, and at the top
# a revision bit's two ties on one net, its partner tie moved 20 um away,
# or a spare output's diode removed. Each must fail its own item and no
# other that the unchanged level passes.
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

# Spare cells: level, fault, the item it must fail
spare_cases="deskew_partition swapped_ties spares/ties
deskew_partition no_port_diode spares/ports"
if [ -n "$top_def" ]; then
  spare_cases="$spare_cases
deskew_top shorted_revision revision/bits
deskew_top parted_revision revision/bits
deskew_top no_port_diode spares/ports"
fi
spare_check() {
  if [ "$1" = deskew_top ]; then
    LEVEL=$1 DEF="$2" CONFIG=flow/$1/config.mk BLOCK_LEF="$block_lef" $openroad scripts/check_layout.tcl > "$3" 2>&1
  else
    LEVEL=$1 DEF="$2" CONFIG=flow/$1/config.mk $openroad scripts/check_layout.tcl > "$3" 2>&1
  fi
}
spare_check deskew_partition "$def" "$work/spare_base_partition.log"
if [ -n "$top_def" ]; then
  spare_check deskew_top "$top_def" "$work/spare_base_top.log"
fi
spare_results=$(echo "$spare_cases" | while read -r level fault item; do
  if [ "$level" = deskew_top ]; then
    input=$top_def
  else
    input=$def
  fi
  copy=$work/${level#deskew_}_$fault
  base=$work/spare_base_${level#deskew_}.log
  if ! DEF="$input" BLOCK_LEF="$block_lef" FAULT=$fault OUT="$copy.def" \
      $openroad tests/cases/check_layout/spare_fault.tcl > "$copy.edit.log" 2>&1; then
    echo "missed: $fault could not be made: $(grep -m1 -i error "$copy.edit.log")"
    continue
  fi
  spare_check $level "$copy.def" "$copy.log"
  status=$?
  new=
  for failing in $(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$copy.log" | sort -u); do
    grep -q "^FAIL $failing:" "$base" || new="$new $failing"
  done
  if [ "$status" -ne 0 ] && [ "$new" = " $item" ]; then
    echo "caught: ${level#deskew_} $fault fails$new"
  elif grep -q "^FAIL $item:" "$base"; then
    echo "missed: ${level#deskew_} $fault, as the unchanged level fails $item already"
  else
    echo "missed: ${level#deskew_} $fault exits $status and fails '$new' beyond the unchanged level, not '$item'"
  fi
done)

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
echo "$spare_results"
passed=$((passed + $(echo "$spare_results" | grep -c '^caught')))
failed=$((failed + $(echo "$spare_results" | grep -c '^missed')))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
