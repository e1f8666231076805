#!/bin/sh
# The floorplan check must fail on levels placed against their plan. In the
# partition, M0 is turned so that its pins face away from its channel, track
# 0's pins are moved to the south edge, a row runs through M0 and the flow
# is set to route on TopMetal1. The top is given an outline of 2:1.
# Arguments: the placed partition's DEF, a scratch folder, the placed top's
# DEF and the partition's LEF abstract.
set -u
def=$1
work=$2
top_def=$3
block_lef=$4
mkdir -p "$work"

# Partition
macro_y=$(sed -n 's/^    - g_macro\\\[0\\\]\.u_sram\.u_macro RM_IHPSG13.* ( [0-9]* \([0-9]*\) ) [A-Z]* ;$/\1/p' "$def")
if [ -z "$macro_y" ]; then
  echo "M0 is not in $def"
  exit 1
fi
sed -e '/g_macro\\\[0\\\]\.u_sram\.u_macro RM_IHPSG13/s/ FS ;$/ N ;/' \
    -e '/^    - trk_data\[0\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 500 ) N/' \
    -e '/^    - trk_valid\[0\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 500 ) N/' \
    -e "/^ROW ROW_0 /{p;s/^ROW ROW_0 \([A-Za-z]*\) \([0-9]*\) [0-9]* /ROW ROW_M0 \1 \2 $((macro_y + 3780)) /;}" \
    "$def" > "$work/bad.def"
sed 's/^export MAX_ROUTING_LAYER = Metal5$/export MAX_ROUTING_LAYER = TopMetal1/' \
    flow/deskew_partition/config.mk > "$work/config.mk"

LEVEL=deskew_partition DEF="$work/bad.def" CONFIG="$work/config.mk" \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?

# Top: the die twice as wide as it is high
sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;$/DIEAREA ( 0 0 ) ( \1 HEIGHT ) ;/' "$top_def" > "$work/top.def"
width=$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) HEIGHT ) ;$/\1/p' "$work/top.def")
if [ -z "$width" ]; then
  echo "no outline found in $top_def"
  exit 1
fi
sed -i "s/ HEIGHT ) ;$/ $((width / 2)) ) ;/" "$work/top.def"
LEVEL=deskew_top DEF="$work/top.def" CONFIG=flow/deskew_top/config.mk BLOCK_LEF="$block_lef" \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check_top.log" 2>&1
top_status=$?

passed=0
failed=0
expect() {
  if grep -q "$2" "$work/$1"; then
    passed=$((passed + 1))
    echo "caught: $2"
  else
    failed=$((failed + 1))
    echo "missed: $2"
  fi
}
for result in "partition $status" "top $top_status"; do
  set -- $result
  if [ "$2" -ne 0 ]; then
    passed=$((passed + 1))
    echo "caught: the $1 check exits $2"
  else
    failed=$((failed + 1))
    echo "missed: the $1 check exits 0"
  fi
done
expect check.log "FAIL macros/orientation"
expect check.log "FAIL macros/halo_rows: .* ROW_M0"
expect check.log "FAIL pins/tracks"
expect check.log "FAIL routing/max_layer"
expect check_top.log "FAIL outline/aspect: width over height 2.00"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
