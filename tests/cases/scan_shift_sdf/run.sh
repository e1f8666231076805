#!/bin/sh
# The timed scan shift check must fail when one cell on a chain is 30 ns
# slow: the top's lockup latch of chain 24, then the first buffer between a
# partition's scan output and its end flop. It must also fail on a hold
# check that the shift violates (30 ns more at the end flop of chain 0), and
# when the SDF names a cell that the netlist does not have.
# Environment as for scripts/gate_sim.sh scan_shift_sdf; argument: a
# scratch folder.
set -u
mkdir -p "$1" && work=$(cd "$1" && pwd) || exit 1
cd "$(dirname "$0")/../../.."

passed=0
failed=0
exits_nonzero() {
  if [ "$1" -ne 0 ]; then
    passed=$((passed + 1))
    echo "caught: exit $1 ($2)"
  else
    failed=$((failed + 1))
    echo "missed: exit 0 ($2)"
  fi
}
expect() {
  if grep -q "$2" "$1"; then
    passed=$((passed + 1))
    echo "caught: $2"
  else
    failed=$((failed + 1))
    echo "missed: $2"
  fi
}
only_one() {
  count=$(grep -c "^FAIL chain" "$1")
  if [ "$count" -eq 1 ]; then
    passed=$((passed + 1))
    echo "caught: no other chain fails"
  else
    failed=$((failed + 1))
    echo "missed: $count chains fail, expected 1"
  fi
}

# Copy of the top's SDF with 30 ns added to the paths (IOPATH) or the hold
# limits (HOLD) of one instance
slow_instance() {
  awk -v name="$1" -v entry="${2:-IOPATH}" '
    function slower(text,    head, group, values, n, i, out) {
      out = ""
      while (match(text, /\([-0-9.:]+\)/)) {
        head = substr(text, 1, RSTART - 1)
        group = substr(text, RSTART + 1, RLENGTH - 2)
        text = substr(text, RSTART + RLENGTH)
        n = split(group, values, ":")
        group = ""
        for (i = 1; i <= n; i++) {
          if (i > 1) group = group ":"
          if (values[i] != "") group = group sprintf("%.4f", values[i] + 30)
        }
        out = out head "(" group ")"
      }
      return out text
    }
    $1 == "(INSTANCE" { inside = ($2 == name ")") }
    $1 == "(CELL" { inside = 0 }
    inside && $0 ~ "[(]" entry " " { $0 = slower($0); changed++ }
    { print }
    END { if (!changed) exit 1 }
  ' "$TOP_SDF"
}

# Slow lockup latch
slow_instance scan_lockup_24_0 > "$work/slow_latch.sdf" || { echo "FAIL: scan_lockup_24_0 not in $TOP_SDF"; exit 1; }
TOP_SDF="$work/slow_latch.sdf" GATE_SIM_OUT="$work/slow_latch" \
  bash scripts/gate_sim.sh scan_shift_sdf > "$work/slow_latch.log" 2>&1
exits_nonzero $? "slow lockup latch"
expect "$work/slow_latch.log" "^scan_shift_sdf FAIL"
expect "$work/slow_latch.log" "^FAIL chain 24\$"
only_one "$work/slow_latch.log"

# Slow buffer on the first partition chain that has one before its end flop
buffer=$(awk '
  $1 == "(INTERCONNECT" && $2 ~ /^u_partition_[0-9]+\/scan_out\[[0-9]+\]$/ {
    split($2, parts, /[_\/\[\]]/)
    chain = parts[3] * 6 + parts[6]
    if ($3 !~ "^scan_end_" chain "/") {
      load = $3
      sub(/\/[^\/]*$/, "", load)
      if (!(chain in first)) first[chain] = load
    }
  }
  END {
    for (chain = 0; chain < 24; chain++) if (chain in first) { print chain, first[chain]; exit }
  }
' "$TOP_SDF")
[ -n "$buffer" ] || { echo "FAIL: no buffer between a partition scan output and its end flop in $TOP_SDF"; exit 1; }
chain=${buffer% *}
echo "slow buffer ${buffer#* } on chain $chain"
slow_instance "${buffer#* }" > "$work/slow_buffer.sdf" || { echo "FAIL: ${buffer#* } has no path in $TOP_SDF"; exit 1; }
TOP_SDF="$work/slow_buffer.sdf" GATE_SIM_OUT="$work/slow_buffer" \
  bash scripts/gate_sim.sh scan_shift_sdf > "$work/slow_buffer.log" 2>&1
exits_nonzero $? "slow buffer"
expect "$work/slow_buffer.log" "^scan_shift_sdf FAIL"
expect "$work/slow_buffer.log" "^FAIL chain $chain\$"
only_one "$work/slow_buffer.log"

# Hold limit that the end flop's data cannot meet
slow_instance scan_end_0 HOLD > "$work/hold.sdf" || { echo "FAIL: scan_end_0 has no hold check in $TOP_SDF"; exit 1; }
TOP_SDF="$work/hold.sdf" GATE_SIM_OUT="$work/hold" \
  bash scripts/gate_sim.sh scan_shift_sdf > "$work/hold.log" 2>&1
exits_nonzero $? "hold violation"
expect "$work/hold.log" "^scan_shift_sdf FAIL: .*timing checks violated"
expect "$work/hold.log" "^  scan_shift_tb.dut.scan_end_0 "

# SDF of another netlist: one instance renamed
sed 's/^\( *(INSTANCE scan_end_5\))/\1_renamed)/' "$TOP_SDF" > "$work/renamed.sdf"
grep -q '(INSTANCE scan_end_5_renamed)' "$work/renamed.sdf" || { echo "FAIL: scan_end_5 not in $TOP_SDF"; exit 1; }
TOP_SDF="$work/renamed.sdf" GATE_SIM_OUT="$work/renamed" \
  bash scripts/gate_sim.sh scan_shift_sdf > "$work/renamed.log" 2>&1
exits_nonzero $? "renamed instance"
expect "$work/renamed.log" "^scan_shift_sdf FAIL: .*SDF not fully applied"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
