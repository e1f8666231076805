#!/bin/sh
# The floorplan check must fail on levels placed against their plan. In the
# partition, M0 is turned so that its pins face away from its channel, track
# 0's pins are moved to the south edge, a row runs through M0 and the flow
# is set to route on TopMetal1. The top is given an outline of 2:1.
# Then one spare-cell fault a copy (spare_fault.tcl), each of which must
# fail its own item and no other that the unchanged level passes.
# Arguments: the placed partition's DEF, a scratch folder, the placed top's
# DEF, the partition's LEF abstract and the placed partition's database.
# LAYOUT_TCL is the command that runs a Tcl script on the flow's databases.
set -u
def=$1
work=$2
top_def=$3
block_lef=$4
database=${5:-}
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

# Spare cells
check() {
  case $1 in
    deskew_top) level_env="BLOCK_LEF=$block_lef" ;;
    *) level_env= ;;
  esac
  case $2 in
    *.odb) env LEVEL=$1 ODB="$2" CONFIG=flow/$1/config.mk $LAYOUT_TCL scripts/check_floorplan.tcl ;;
    *) env LEVEL=$1 DEF="$2" CONFIG=flow/$1/config.mk $level_env openroad -exit -no_init scripts/check_floorplan.tcl ;;
  esac > "$3" 2>&1
}
fails() {
  sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$1" | sort -u | tr '\n' ' '
}
check deskew_partition "$def" "$work/spare_base.log"
check deskew_top "$top_def" "$work/spare_base_top.log"
if [ -n "$database" ] && [ -n "${LAYOUT_TCL:-}" ]; then
  check deskew_partition "$database" "$work/spare_base_odb.log"
fi

# level, fault, the items it must fail
for fault in "deskew_partition far_island spares/reach" \
    "deskew_partition missing_cell spares/contents" \
    "deskew_partition foreign_input spares/tied" \
    "deskew_partition unchained_flop scan/all_flops spares/flops" \
    "deskew_partition no_port_diode spares/ports" \
    "deskew_top chained_tap_flop spares/flops spares/tied" \
    "deskew_top split_revision spares/revision" \
    "deskew_top no_port_diode spares/ports" \
    "odb touch_flags spares/dont_touch"; do
  set -- $fault
  level=$1
  name=$2
  shift 2
  wanted="$* "
  case $level in
    deskew_partition) input=$def; base=spare_base.log; copy=$work/$name.def; edit="openroad -exit -no_init"; edit_env="DEF=$input" ;;
    deskew_top) input=$top_def; base=spare_base_top.log; copy=$work/${name}_top.def; edit="openroad -exit -no_init"; edit_env="DEF=$input BLOCK_LEF=$block_lef" ;;
    odb) level=deskew_partition; input=$database; base=spare_base_odb.log; copy=$work/$name.odb; edit=${LAYOUT_TCL:-}; edit_env="ODB=$input" ;;
  esac
  log=${copy%.*}.log
  if [ -z "$input" ] || [ -z "$edit" ]; then
    failed=$((failed + 1))
    echo "missed: $name, no placed database or no LAYOUT_TCL to edit it with"
    continue
  fi
  if ! env $edit_env FAULT=$name OUT="$copy" $edit tests/cases/check_floorplan/spare_fault.tcl > "$log.edit" 2>&1; then
    failed=$((failed + 1))
    echo "missed: $name could not be made: $(grep -m1 -i error "$log.edit")"
    continue
  fi
  check $level "$copy" "$log"
  status=$?
  new=
  for item in $(fails "$log"); do
    grep -q "^FAIL $item:" "$work/$base" || new="$new$item "
  done
  if [ "$status" -ne 0 ] && [ "$new" = "$wanted" ]; then
    passed=$((passed + 1))
    echo "caught: $name fails ${new% }"
  elif grep -q "^FAIL $1:" "$work/$base"; then
    failed=$((failed + 1))
    echo "missed: $name, as the unchanged level fails $1 already"
  else
    failed=$((failed + 1))
    echo "missed: $name exits $status and fails '$new' beyond the unchanged level, not '$wanted'"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
