#!/bin/sh
# The floorplan check must fail on a partition placed against its plan: M0
# turned so that its pins face away from its channel, track 0's pins moved
# to the south edge, and the flow set to route the partition on TopMetal1.
# Arguments: the placed partition's DEF and a scratch folder.
set -u
def=$1
work=$2
mkdir -p "$work"

sed -e '/g_macro\\\[0\\\]\.u_sram\.u_macro RM_IHPSG13/s/ FS ;$/ N ;/' \
    -e '/^    - trk_data\[0\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 500 ) N/' \
    -e '/^    - trk_valid\[0\] /,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N/FIXED ( \1 500 ) N/' \
    "$def" > "$work/bad.def"
sed 's/^export MAX_ROUTING_LAYER = Metal5$/export MAX_ROUTING_LAYER = TopMetal1/' \
    flow/deskew_partition/config.mk > "$work/config.mk"

LEVEL=deskew_partition DEF="$work/bad.def" CONFIG="$work/config.mk" \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?

passed=0
failed=0
expect() {
  if grep -q "$1" "$work/check.log"; then
    passed=$((passed + 1))
    echo "caught: $1"
  else
    failed=$((failed + 1))
    echo "missed: $1"
  fi
}
if [ "$status" -ne 0 ]; then
  passed=$((passed + 1))
  echo "caught: the check exits $status"
else
  failed=$((failed + 1))
  echo "missed: the check exits 0"
fi
expect "FAIL macros/orientation"
expect "FAIL pins/tracks"
expect "FAIL routing/max_layer"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
