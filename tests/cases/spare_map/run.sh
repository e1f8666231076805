#!/bin/sh
# The spare map must list every island cell of a routed level, and must
# fail, writing no map, on a level without spares (the islands renamed),
# on one whose spare flop has lost its scan input, and on a missing DEF.
# Arguments: the routed partition's DEF, a scratch folder, and optionally
# the top's DEF and the partition's LEF.
set -u
def=$1
work=$2
top_def=${3:-}
block_lef=${4:-}
openroad="${OPENROAD:-openroad} -exit -no_init"
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "caught: $2"
  else
    failed=$((failed + 1))
    echo "missed: $2"
  fi
}

# Every island cell in the map
for level in deskew_partition deskew_top; do
  if [ $level = deskew_partition ]; then
    input=$def
  elif [ -n "$top_def" ]; then
    input=$top_def
  else
    continue
  fi
  LEVEL=$level DEF="$input" BLOCK_LEF="$block_lef" OUT="$work/$level.csv" \
    $openroad scripts/spare_map.tcl > "$work/$level.log" 2>&1
  status=$?
  cells=$(grep -c '^ *- spare_[0-9][0-9]*_[a-z_0-9]* sg13g2_' "$input")
  rows=$(grep -c '^spare_[0-9][0-9]*_[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,island,' "$work/$level.csv" 2>/dev/null)
  if [ "$status" -eq 0 ] && [ "$cells" -gt 0 ] && [ "$rows" = "$cells" ]; then
    result ok "the $level map lists all $cells island cells"
  else
    result no "the $level map exits $status and lists ${rows:-no} of $cells island cells"
  fi
done

# Bad inputs
sed 's/spare_\([0-9]\)/unused_\1/g' "$def" > "$work/no_spares.def"
sed '0,/ ( spare_[0-9]*_flop_0 SCD )/s/ ( spare_[0-9]*_flop_0 SCD )//' "$def" > "$work/unchained.def"
for case in no_spares unchained missing; do
  LEVEL=deskew_partition DEF="$work/$case.def" OUT="$work/$case.csv" \
    $openroad scripts/spare_map.tcl > "$work/$case.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && [ ! -e "$work/$case.csv" ]; then
    result ok "$case exits $status with no map: $(grep '^spare map:' "$work/$case.log" | head -1)"
  else
    result no "$case exits $status and leaves $(ls "$work/$case.csv" 2>/dev/null || echo 'no map')"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
