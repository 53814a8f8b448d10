#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# run one named step, keep its log and its result, and go on after a failure
step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo pass > "$log_dir/$name.result"
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    echo FAIL > "$log_dir/$name.result"
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# A check of the project's own whose key has a row in signoff/pending may fail:
# its miss is listed with its figure and cause.
listed_step() {
  local name=$1
  shift
  step "$name" "$@"
  if grep -q FAIL "$log_dir/$name.result" && grep -Eq "^$name[[:space:]]" signoff/pending; then
    echo listed > "$log_dir/$name.result"
    echo "ci: $name: the miss is listed in signoff/pending"
  fi
}

# Sign-off checks that the layout must meet. The command fails only on what
# signoff/pending doesn't list.
LAYOUT_CHECKS=placement,macros,grid,routing,slack,constrained,exceptions,sdc

# configuration
step config make check-config
step output-slews make check-output-slews

# The testbench and mutant checks of each level run beside the flow, on their own threads.
step bench-fre_top signoff run signoff/fre_top.toml --only lock,design,bench,mutants -j 3 \
  --out build/signoff/ci.fre_top &
jobs_running=($!)
step bench-fre_slice signoff run signoff/fre_slice.toml --only lock,design,bench,mutants -j 3 \
  --out build/signoff/ci.fre_slice &
jobs_running+=($!)

# synthesis and layout of the slice
step synth-fre_slice make synth-fre_slice
step layout-fre_slice make layout-fre_slice

# The slice's own checks run while the top is synthesized and laid out against the slice's views.
# The routed checks set the landing time, so the early checks run beside them.
step early-fre_slice signoff run signoff/fre_slice.toml --early build/fre_slice/place/fre_slice.def \
  --out build/signoff/ci.fre_slice.early &
jobs_running+=($!)
{
  step routed-fre_slice signoff run signoff/fre_slice.toml --only "$LAYOUT_CHECKS" -j 4 \
    --out build/signoff/ci.fre_slice.routed
  step floorplan-fre_slice make check-floorplan-fre_slice
  step floorplan-bad-input make test-check-floorplan
  step equiv-fre_slice make equiv-fre_slice
} &
jobs_running+=($!)

# synthesis and layout of the top
step synth-fre_top make synth-fre_top
step layout-fre_top make layout-fre_top

# the top's constraints, taps and routed checks
{
  step early-fre_top signoff run signoff/fre_top.toml --early build/fre_top/place/fre_top.def \
    --out build/signoff/ci.fre_top.early
  step routed-fre_top signoff run signoff/fre_top.toml --only "$LAYOUT_CHECKS" -j 4 \
    --out build/signoff/ci.fre_top.routed
} &
jobs_running+=($!)

# the project's own checks across the levels, and their bad inputs
{
  step floorplan-fre_top make check-floorplan-fre_top
  listed_step slvt_share make check-slvt-share TOP_STAGE=final
  listed_step slice_outline make check-slice-outline TOP_STAGE=final
  listed_step scan_shift make scan-shift
  listed_step four_state_reset make four-state
  step checks-bad-input make test-signoff-scripts test-scan-shift test-four-state
} &
jobs_running+=($!)

# last netlist of the top against the RTL
step equiv-fre_top make equiv-fre_top

# the ECO revision on the base's final databases and its change count
step eco make eco
listed_step eco_changes make check-eco-changes

wait "${jobs_running[@]}"

# flat timing and the clock over every sink, on the routed checks' extraction
# The flow's own extraction read the top's output paths up to 24 ps slower than
# sign-off's on the layouts of commit e16851a, so the checks read the parasitics
# and netlists of the routed sign-off checks above, as make signoff reads those
# of the whole runs.
routed_runs="SLICE_RUN=build/signoff/ci.fre_slice.routed TOP_RUN=build/signoff/ci.fre_top.routed"
listed_step flat_timing make check-flat-timing TOP_STAGE=final $routed_runs
listed_step clock_insertion_skew make check-clock-skew TOP_STAGE=final $routed_runs

# The ECO netlists against the RTL, once the base's proofs, which share their folders, are done.
step equiv-eco-fre_slice make equiv-fre_slice EQUIV_NETLIST_fre_slice=build/fre_slice/eco/fre_slice.v
step equiv-eco-fre_top make equiv-fre_top EQUIV_NETLIST_fre_top=build/fre_top/eco/fre_top.v

# count the results
passed=$(grep -l pass "$log_dir"/*.result | wc -l)
listed=$(grep -l listed "$log_dir"/*.result | wc -l)
failures=$(grep -l FAIL "$log_dir"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
failed=$(grep -l FAIL "$log_dir"/*.result | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: $failures"
fi
echo "$passed passed, $listed listed in signoff/pending, $failed failed"
[ "$failed" -eq 0 ]
