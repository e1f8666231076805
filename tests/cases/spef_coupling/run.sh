#!/bin/sh
# scripts/spef_coupling.py on two small hand-written SPEF files: net a gains
# a neighbour c (+0.0200) and loses half of its coupling to b (-0.0050).
# It must give those figures, and fail on a net that a file lacks, on a
# file that does not exist, and on a file without a name map.
set -u
here=$(dirname "$0")
work=${1:-build/spef_coupling_test}
mkdir -p "$work"
passed=0
failed=0
check() {
  name=$1
  want_status=$2
  pattern=$3
  shift 3
  python3 scripts/spef_coupling.py "$@" >"$work/$name.txt" 2>&1
  status=$?
  if [ "$status" -eq "$want_status" ] && grep -q -- "$pattern" "$work/$name.txt"; then
    passed=$((passed + 1))
    echo "as expected: $name ($(grep -m 1 -- "$pattern" "$work/$name.txt" | sed 's/  */ /g'))"
  else
    failed=$((failed + 1))
    echo "wrong: $name, exit $status"
    sed 's/^/  | /' "$work/$name.txt" | tail -n 5
  fi
}
check neighbours 0 '^    c  *+0.0200 (after 0.0200)$' --net a "$here/before.spef" "$here/after.spef"
check coupling 0 'after.spef: total 0.0400, grounded 0.0150, coupling 0.0250' --net a "$here/before.spef" "$here/after.spef"
check missing_net 1 '^FAIL .*before.spef: no net c$' --net c "$here/before.spef" "$here/after.spef"
check missing_file 1 '^FAIL .*nothing.spef' --net a "$work/nothing.spef"
grep -v '^\*[0-9]' "$here/after.spef" | grep -v NAME_MAP >"$work/no_map.spef"
check no_name_map 1 '^FAIL .*no name map' --net a "$work/no_map.spef"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
