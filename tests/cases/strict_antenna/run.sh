#!/bin/sh
# The stricter antenna deck must fail on a plate with no diode, on a plate
# whose driver joins it only on Metal2 (which the kit's deck passes), on a
# missing GDS and on a deck without the lines it changes.
# Arguments: the kit's antenna deck, the kit's standard-cell GDS, a scratch
# folder. PYTHON_EXE must have the klayout module.
set -u
deck=$1
cells=$2
work=$3
python_exe=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
# KLayout reads a relative report path from the input's folder
work=$(cd "$work" && pwd)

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

# Each case must exit 1 with a FAIL line that matches
expect_fail() {
  name=$1
  pattern=$2
  shift 2
  python3 scripts/strict_antenna.py "$@" > "$work/$name.out" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "$pattern" "$work/$name.out"; then
    result ok "$name ($(head -1 "$work/$name.out"))"
  else
    result missed "$name (exit $status: $(head -1 "$work/$name.out"))"
  fi
}

for join in none diode; do
  "$python_exe" tests/cases/strict_antenna/antenna_gds.py "$cells" "$work/$join.gds" $join > "$work/$join.gds.log" 2>&1 \
    || result missed "$join: no GDS written"
done
expect_fail no_diode 'FAIL.*Ant.b_Metal1' "$deck" "$work/none.gds" antenna_case "$work/no_diode"
expect_fail upper_driver 'FAIL.*Ant.b_Metal1' "$deck" "$work/diode.gds" antenna_case "$work/upper_driver"
expect_fail missing_gds 'FAIL: no GDS' "$deck" "$work/none_such.gds" antenna_case "$work/missing_gds"
printf 'source($input)\n' > "$work/plain.drc"
expect_fail plain_deck 'FAIL: the kit' "$work/plain.drc" "$work/none.gds" antenna_case "$work/plain_deck"

# The kit's own deck passes the upper driver, which is why the copy exists
klayout -b -r "$deck" -rd input="$work/diode.gds" -rd topcell=antenna_case -rd report="$work/kit.lyrdb" > "$work/kit.log" 2>&1
if [ -f "$work/kit.lyrdb" ] && ! grep -q '<item>' "$work/kit.lyrdb"; then
  result ok "kit deck passes the upper driver"
else
  result missed "kit deck on the upper driver"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
