#!/usr/bin/env bash
# Sign-off of every level and the project's own checks
#
# The layouts of every level step are built first, by one make. The level
# runs then go in two lanes side by side, the base revision (slice, then top)
# and the ECO revision (slice, then top), each reading only layouts that are
# built by then. The project's checks follow, one at a time. A step's output
# goes to build/checks/steps/STEP.log, and a failed step does not stop the
# others.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/checks/steps
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# the project's checks on the ECO revision, against the ECO levels' own runs
eco="TOP_STAGE=eco SLICE_STAGE_DIR=build/fre_slice/eco SLICE_RUN=build/signoff/fre_slice_eco"
eco="$eco TOP_RUN=build/signoff/fre_top_eco CHECKS_DIR=build/checks/eco FLAT_SDC_func=constraints/fre_top.eco.func.sdc"

# map a step to its make target
target() {
  case $1 in
    # the layouts are built before the lanes start, so a lane asks for none
    fre_slice | fre_top | fre_slice_eco | fre_top_eco) echo "signoff-$1 SIGNOFF_PREREQUISITES_$1=" ;;
    flat_timing) echo "check-flat-timing TOP_STAGE=final" ;;
    clock_insertion_skew) echo "check-clock-skew TOP_STAGE=final" ;;
    slvt_share) echo "check-slvt-share TOP_STAGE=final" ;;
    slice_outline) echo "check-slice-outline TOP_STAGE=final" ;;
    scan_shift) echo "scan-shift" ;;
    four_state_reset) echo "four-state" ;;
    eco_changes) echo "check-eco-changes" ;;
    eco_flat_timing) echo "check-flat-timing $eco" ;;
    eco_clock_insertion_skew) echo "check-clock-skew $eco" ;;
    eco_slvt_share) echo "check-slvt-share $eco" ;;
    *) return 1 ;;
  esac
}

# write one result line for a step into its .result file
# A level step passes only on SIGNOFF PASS: SIGNOFF OPEN also exits 0, and is
# reported as open with the checks that its pending rows hold open.
record() {
  local step=$1 outcome=$2 seconds=$3 note="" verdict=""
  if [ "$outcome" = FAIL ] && grep -Eq "^$step[[:space:]]" signoff/pending 2>/dev/null; then
    note=", listed in signoff/pending"
  fi
  case $step in
    fre_slice | fre_top | fre_slice_eco | fre_top_eco)
      verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log_dir/$step.log" | tail -n 1)
      if [ "$outcome" = pass ]; then
        case $verdict in
          "SIGNOFF PASS"*) ;;
          "SIGNOFF OPEN"*)
            outcome=open
            note=", $(echo "$verdict" | grep -Eo 'open: [^;]*'), listed in signoff/pending"
            ;;
          *)
            outcome=FAIL
            note=", no verdict line in its log"
            ;;
        esac
      fi
      ;;
  esac
  if [ "$outcome" = pass ]; then
    printf '%-24s pass (%d s)\n' "$step" "$seconds" >"$log_dir/$step.result"
  elif [ "$outcome" = open ]; then
    printf '%-24s OPEN (%d s%s)\n' "$step" "$seconds" "$note" >"$log_dir/$step.result"
  else
    printf '%-24s FAIL (%d s%s)\n' "$step" "$seconds" "$note" >"$log_dir/$step.result"
  fi
}

# run one step into its log
run_step() {
  local step=$1 log="$log_dir/$1.log" start=$SECONDS command status
  if ! command=$(target "$step"); then
    echo "signoff: $step: no such step"
    printf '%-24s FAIL (no such step)\n' "$step" >"$log_dir/$step.result"
    return
  fi
  echo "signoff: $step: make $command (log $log)"
  # shellcheck disable=SC2086
  make --no-print-directory $command >"$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    record "$step" pass $((SECONDS - start))
  else
    record "$step" FAIL $((SECONDS - start))
  fi
  echo "signoff: $(cat "$log_dir/$step.result")"
}

# split the steps into the two revisions' level runs and the checks
base=()
eco_levels=()
checks=()
for step in "$@"; do
  case $step in
    fre_slice | fre_top) base+=("$step") ;;
    fre_slice_eco | fre_top_eco) eco_levels+=("$step") ;;
    *) checks+=("$step") ;;
  esac
done

# build every layout that the level runs read
levels=("${base[@]}" "${eco_levels[@]}")
if [ "${#levels[@]}" -gt 0 ]; then
  start=$SECONDS
  echo "signoff: layouts: make signoff-layouts (log $log_dir/layouts.log)"
  if ! make --no-print-directory signoff-layouts SIGNOFF_STEPS="${levels[*]}" >"$log_dir/layouts.log" 2>&1; then
    tail -20 "$log_dir/layouts.log"
    echo "signoff: layouts failed after $((SECONDS - start)) s; the level runs read what exists"
  else
    echo "signoff: layouts built in $((SECONDS - start)) s"
  fi
fi

# the two revisions side by side, each level after its slice
lane() {
  for step in "$@"; do
    run_step "$step"
  done
}
lane "${base[@]}" &
base_lane=$!
lane "${eco_levels[@]}" &
eco_lane=$!
wait "$base_lane" "$eco_lane"

# the checks, one at a time
for step in "${checks[@]}"; do
  run_step "$step"
done

# print one line per step, in the order given
echo "signoff: results"
failed=0
for step in "$@"; do
  if [ -f "$log_dir/$step.result" ]; then
    result=$(cat "$log_dir/$step.result")
  else
    result=$(printf '%-24s FAIL (no result)' "$step")
  fi
  echo "signoff: $result"
  case $result in *" pass ("*) ;; *) failed=$((failed + 1)) ;; esac
done
if [ "$failed" -gt 0 ]; then
  echo "signoff: $failed of $# steps did not pass"
  exit 1
fi
echo "signoff: all $# steps passed"
