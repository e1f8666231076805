# Gate-level simulation with Poppy, sourced by scripts/gate_sim.sh.
# The netlists run in four states from X with the kit's cell models, and
# -nospecify leaves every cell at zero delay.

GATE_SIM=${GATE_SIM:-poppy sim}
GATE_SIM_OPTIONS=${GATE_SIM_OPTIONS:--nospecify --timescale 1ns/1ps --threads 2}

# gate_sim SECONDS FILE_LIST TOP [PLUSARGS...]
gate_sim() {
  local seconds=$1
  local list=$2
  local top=$3
  shift 3
  timeout "$seconds" $GATE_SIM -f "$list" --top "$top" $GATE_SIM_OPTIONS "$@"
}

# Timed runs: the cells keep their specify blocks and take the SDF, with
# negative limits, the wires at each scope's own ports, and a violated
# check turning its flop or latch unknown
GATE_SIM_TIMED_OPTIONS=${GATE_SIM_TIMED_OPTIONS:---timescale 1ns/1ps --threads 4 +neg_tchk -sdf_port_wires -tchk_xgen}

# gate_sim_timed SECONDS FILE_LIST TOP SDF_LIST VIOLATIONS [PLUSARGS...]
# SDF_LIST holds one line per file, SCOPE FILE, applied in that order at
# the min values. Every violated check is written to VIOLATIONS.
gate_sim_timed() {
  local seconds=$1
  local list=$2
  local top=$3
  local sdf_list=$4
  local violations=$5
  shift 5
  local sdf=()
  local scope file
  while read -r scope file; do
    [ -n "$scope" ] && sdf+=(-sdf "min:$scope=$file")
  done < "$sdf_list"
  timeout "$seconds" $GATE_SIM -f "$list" --top "$top" $GATE_SIM_TIMED_OPTIONS "${sdf[@]}" \
    -tchk_report "$violations" "$@"
}

# gate_sim_annotation LOG FILES: one line per SDF file read, and exit 1
# unless each of the FILES was read and all of its entries applied
gate_sim_annotation() {
  awk -v expected="$2" '
    /^\[sdf\] / {
      line = $0
      file = $2
      scope = line
      sub(/^[^(]*\(Min, scope /, "", scope)
      sub(/\).*$/, "", scope)
      sub(/^[^)]*\): /, "", line)
      split("", count)
      n = split(line, words, /[ ;:(),\/]+/)
      for (i = 1; i <= n; i++) {
        if (words[i] == "cells") { count["matched"] = words[i + 1]; count["cells"] = words[i + 2] }
        if (words[i] == "found") count["not_found"] = words[i - 2]
        if (words[i] == "CELLTYPE" && words[i + 1] == "mismatch") count["mismatch"] = words[i - 1]
        if (words[i] == "IOPATH") { count["paths"] = words[i + 1]; count["paths_applied"] = words[i + 2] }
        if (words[i] == "INTERCONNECT" && words[i + 1] == "PORT") {
          count["wires"] = words[i + 2]; count["wires_applied"] = words[i + 3]; count["unresolved"] = words[i + 5]
        }
        if (words[i] == "TIMINGCHECK") { count["checks"] = words[i + 1]; count["checks_applied"] = words[i + 2] }
        if (words[i] == "skipped" && words[i + 1] == "constructs") count["skipped"] = words[i + 2]
        if (words[i] == "parse" && words[i + 1] == "errors") count["errors"] = words[i + 2]
      }
      bad = 0
      keys = 0
      for (key in count) {
        keys++
        if (count[key] !~ /^[0-9]+$/) bad = 1
      }
      if (keys != 13) bad = 1
      if (!bad && (count["matched"] != count["cells"] || count["not_found"] || count["mismatch"] \
          || count["paths_applied"] != count["paths"] || count["wires_applied"] != count["wires"] \
          || count["unresolved"] || count["checks_applied"] != count["checks"] || count["skipped"] \
          || count["errors"])) bad = 2
      printf "annotation %s in %s: cells %s of %s, paths %s of %s, wires %s of %s, checks %s of %s, parse errors %s%s\n",
        file, scope, count["matched"], count["cells"], count["paths_applied"], count["paths"],
        count["wires_applied"], count["wires"], count["checks_applied"], count["checks"], count["errors"],
        bad == 1 ? " (summary not understood)" : bad ? " (incomplete)" : ""
      if (bad) failed = 1
      read[file]++
      next
    }
    /warning: .*entries were not applied/ { print "annotation " $0; failed = 1 }
    END {
      n = split(expected, files, " ")
      for (i = 1; i <= n; i++) {
        if (!(files[i] in read)) { print "annotation " files[i] " was not read"; failed = 1 }
      }
      exit failed
    }
  ' "$1"
}

# gate_sim_violations REPORT LOG: the count of violated checks, then up to
# 20 of them; exit 1 on a violation or a report that is missing or unread
gate_sim_violations() {
  local report=$1
  local log=$2
  local summary
  summary=$(sed -n 's/^\[tchk\] timing checks ([^)]*): \([0-9][0-9]*\) violation.*/\1/p' "$log")
  if [ -z "$summary" ]; then
    echo "violations: no summary of the timing checks in $log"
    return 1
  fi
  if [ "$summary" -eq 0 ] && [ ! -s "$report" ]; then
    echo "violations: 0"
    return 0
  fi
  awk -F '\t' -v summary="$summary" '
    NR == 1 {
      if ($2 != "instance" || $4 != "check" || $7 != "limit" || $8 != "short_by") { print "violations: report not understood"; bad = 1; exit 1 }
      next
    }
    {
      rows++
      key = $2 " " $4
      if (!(key in seen)) order[++keys] = key
      seen[key]++
      if (!(key in first)) first[key] = $1
    }
    END {
      if (bad) exit 1
      printf "violations: %d (summary %d)\n", rows, summary
      for (i = 1; i <= keys && i <= 20; i++) {
        printf "  %s, %d times from %d ps\n", order[i], seen[order[i]], first[order[i]]
      }
      exit rows > 0 || rows != summary
    }
  ' "$report"
}
