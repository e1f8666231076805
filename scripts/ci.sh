#!/usr/bin/env bash
# Steps of continuous integration, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "   FAILED in $((SECONDS - started)) s; last lines:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# Specification, bench and mutants at both levels
step top_function signoff run signoff/deskew_top.toml --only lock,design,bench,mutants
step partition_function signoff run signoff/deskew_partition.toml --only lock,design,bench

# Partition through global placement, equivalence, floorplan targets
step partition_flow make ci-flow

# Constraints and taps at each level before routing
step partition_early make early-partition
step top_early make early-top

echo
[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
