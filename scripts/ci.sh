#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# run one named step, keep its log, and go on after a failure
step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# configuration, lock, design, testbench and mutants at both levels
step config make check-config
step bench-fre_top signoff run signoff/fre_top.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci.fre_top
step bench-fre_slice signoff run signoff/fre_slice.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci.fre_slice

# synthesis and layout at full size, as far as the flow goes
# The top is synthesized against the slice's timing views, which the slice's layout writes.
step synth-fre_slice make synth-fre_slice
step layout-fre_slice make layout-fre_slice
step synth-fre_top make synth-fre_top
step layout-fre_top make layout-fre_top

# constraints and taps on the placed databases
step early-fre_slice signoff run signoff/fre_slice.toml --early build/fre_slice/place/fre_slice.def --out build/signoff/ci.fre_slice.early
step early-fre_top signoff run signoff/fre_top.toml --early build/fre_top/place/fre_top.def --out build/signoff/ci.fre_top.early

# floorplan and scan targets, and the check's own bad input
step floorplan-fre_slice make check-floorplan-fre_slice
step floorplan-fre_top make check-floorplan-fre_top
step floorplan-bad-input make test-check-floorplan

# last netlist of each level against the RTL
step equiv-fre_slice make equiv-fre_slice
step equiv-fre_top make equiv-fre_top

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
