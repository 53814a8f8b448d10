#!/usr/bin/env bash
# Sign-off of every level and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/checks/steps
mkdir -p "$log_dir"
results=()
failed=0

# the project's checks on the ECO revision, against the ECO levels' own runs
eco="TOP_STAGE=eco SLICE_STAGE_DIR=build/fre_slice/eco SLICE_RUN=build/signoff/fre_slice_eco"
eco="$eco TOP_RUN=build/signoff/fre_top_eco CHECKS_DIR=build/checks/eco FLAT_SDC_func=constraints/fre_top.eco.func.sdc"

# map a step to its make target
target() {
  case $1 in
    fre_slice | fre_top | fre_slice_eco | fre_top_eco) echo "signoff-$1" ;;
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

# run every step, keep its log, and go on after a failure
for step in "$@"; do
  log="$log_dir/$step.log"
  start=$SECONDS
  if ! command=$(target "$step"); then
    echo "signoff: $step: no such step"
    results+=("$(printf '%-22s FAIL (no such step)' "$step")")
    failed=$((failed + 1))
    continue
  fi
  echo "signoff: $step: make $command"
  # shellcheck disable=SC2086
  make --no-print-directory $command 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    results+=("$(printf '%-22s pass (%d s)' "$step" "$seconds")")
  else
    failed=$((failed + 1))
    note=""
    if grep -Eq "^$step[[:space:]]" signoff/pending 2>/dev/null; then
      note=", listed in signoff/pending"
    fi
    results+=("$(printf '%-22s FAIL (%d s%s)' "$step" "$seconds" "$note")")
  fi
done

# print one line per step
echo "signoff: results"
for result in "${results[@]}"; do
  echo "signoff: $result"
done
if [ "$failed" -gt 0 ]; then
  echo "signoff: $failed of $# steps failed"
  exit 1
fi
echo "signoff: all $# steps passed"
