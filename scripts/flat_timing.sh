#!/usr/bin/env bash
# Flat timing of deskew_top in every mode at the slow and fast corners
set -u
cd "$(dirname "$0")/.."

# Inputs, the routed levels unless named otherwise
impl=${IMPL:-build/impl}
partition=$impl/deskew_partition/orfs/results/ihp-sg13g2/deskew_partition/routed
top=$impl/deskew_top/orfs/results/ihp-sg13g2/deskew_top/routed
export PARTITION_NETLIST=${PARTITION_NETLIST:-$partition/6_final.v}
export PARTITION_SPEF=${PARTITION_SPEF:-$partition/6_final.spef}
export TOP_NETLIST=${TOP_NETLIST:-$top/6_final.v}
export TOP_SPEF=${TOP_SPEF:-$top/6_final.spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_OUT:-build/flat_timing}
modes=${FLAT_MODES:-func shift capture mbist}
corners=${FLAT_CORNERS:-slow fast}
jobs=${FLAT_JOBS:-2}
limit=${FLAT_TIMEOUT:-1800}
read -r -a timer <<<"${FLAT_STA:-sta -no_init -no_splash -exit -threads 2}"

# Four partitions of six chains each
partitions=4
chains=24

problems=""
for file in "$PARTITION_NETLIST" "$PARTITION_SPEF" "$TOP_NETLIST" "$TOP_SPEF"; do
  [ -s "$file" ] || problems="$problems, $file missing or empty"
done
spef_design() {
  head -n 20 "$1" 2>/dev/null | sed -n 's/^\*DESIGN "\(.*\)"$/\1/p'
}
[ "$(spef_design "$TOP_SPEF")" = deskew_top ] || problems="$problems, $TOP_SPEF is not of deskew_top"
[ "$(spef_design "$PARTITION_SPEF")" = deskew_partition ] || problems="$problems, $PARTITION_SPEF is not of deskew_partition"
command -v "${timer[0]}" >/dev/null || problems="$problems, no timer ${timer[0]}"
if [ -n "$problems" ]; then
  echo "FAIL inputs:${problems#,}"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "top: $TOP_NETLIST with $TOP_SPEF"
echo "partition: $PARTITION_NETLIST with $PARTITION_SPEF"

# Sessions, one a mode and corner
rm -rf "$out"
mkdir -p "$out"
session() {
  local name=$1-$2
  SIGNOFF_MODE=$1 FLAT_CORNER=$2 FLAT_REPORTS=$out/$name \
    timeout "$limit" "${timer[@]}" scripts/flat_timing.tcl >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}
started=$SECONDS
running=0
for mode in $modes; do
  for corner in $corners; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# Figures
passed=0
failed=0
judge() {
  if [ -z "$problems" ]; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result="FAIL${problems#,}"
  fi
}
negative() {
  awk -v value="$1" 'BEGIN { exit !(value < 0) }'
}

printf '%-8s %-6s %10s %10s %10s %9s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" failing verdict
for mode in $modes; do
  for corner in $corners; do
    name=$mode-$corner
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2>/dev/null || echo none)
    problems=""
    [ "$status" = 0 ] || problems="$problems, exit $status"
    grep -q '^flat done$' "$log" || problems="$problems, no end"

    count=$(sed -n 's/^flat partitions \([0-9]*\) .*/\1/p' "$log")
    [ "$count" = "$partitions" ] || problems="$problems, ${count:-no} partitions"
    annotation=$(sed -n 's/^flat annotation unannotated \([0-9]*\) partial \([0-9]*\) unloaded [0-9]*$/\1 \2/p' "$log")
    [ "$annotation" = "0 0" ] || problems="$problems, drivers without parasitics ${annotation:-unread}"

    setup_wns="" setup_tns="" setup_failing="" hold_wns="" hold_failing=""
    read -r setup_wns setup_tns setup_failing \
      <<<"$(sed -n 's/^flat setup wns \([-0-9.]*\) tns \([-0-9.]*\) failing \([0-9]*\)$/\1 \2 \3/p' "$log")"
    read -r hold_wns hold_failing <<<"$(sed -n 's/^flat hold wns \([-0-9.]*\) failing \([0-9]*\)$/\1 \2/p' "$log")"
    if [ -z "$setup_failing" ] || [ -z "$hold_failing" ]; then
      problems="$problems, slack unread"
    else
      negative "$setup_wns" && problems="$problems, setup"
      negative "$setup_tns" && problems="$problems, setup TNS"
      negative "$hold_wns" && problems="$problems, hold"
    fi
    judge
    printf '%-8s %-6s %10s %10s %10s %4s/%-4s  %s\n' "$mode" "$corner" "${setup_wns:--}" "${setup_tns:--}" \
      "${hold_wns:--}" "${setup_failing:--}" "${hold_failing:--}" "$result"
    grep -s 'VIOLATED' "$out/$name/violators.rpt" | awk '{ print $(NF - 1), $1 }' | sort -g | head -n 3 | sed 's/^/    /'

    if [ "$mode" = func ]; then
      sed -n 's/^flat read_path \([^ ]*\) from .* setup \([-0-9.]*\)$/    read data of \1 to the hub, setup \2/p' "$log"
    fi

    if [ "$mode" = shift ]; then
      problems=""
      found=$(grep -c '^flat crossing ' "$log")
      [ "$found" -eq "$chains" ] || problems="$problems, $found of $chains crossings"
      untimed=$(grep -c '^flat crossing [^ ]* none$' "$log")
      [ "$untimed" -eq 0 ] || problems="$problems, $untimed untimed"
      worst=$(sed -n 's/^flat crossing \([^ ]*\) from .* hold \([-0-9.]*\)$/\2 \1/p' "$log" | sort -g | head -n 1)
      if [ -z "$worst" ]; then
        problems="$problems, no crossing slack"
      elif negative "${worst% *}"; then
        problems="$problems, hold"
      fi
      judge
      printf '%-8s %-6s %s crossings into the top, worst hold %s at %s  %s\n' "$mode" "$corner" \
        "$found" "${worst% *}" "${worst#* }" "$result"
    fi
  done
done

echo "$((SECONDS - started)) s, logs and path reports in $out"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
