#!/usr/bin/env bash
# Workload seeds
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 BENCH_BINARY PERIOD_NS LOG_DIR JOBS SEED..." >&2
  exit 2
fi
binary=$1
period=$2
log_dir=$3
jobs=$4
shift 4
seeds=("$@")

mkdir -p "$log_dir"

# run one seed and judge its log as make bench does
run_seed() {
  local seed=$1
  local log="$log_dir/workload_seed$seed.log"
  local start=$SECONDS
  "$binary" +test=workload +seed="$seed" +period_ns="$period" > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo pass > "$log.result"
  else
    echo FAIL > "$log.result"
  fi
  echo "seeds: seed $seed $(cat "$log.result") ($((SECONDS - start)) s)"
}

# start the seeds, at most jobs at a time
echo "seeds: workload at $period ns, seeds ${seeds[*]}, $jobs at a time, logs in $log_dir"
running=0
for seed in "${seeds[@]}"; do
  rm -f "$log_dir/workload_seed$seed.log.result"
  run_seed "$seed" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Print each seed's figure and stalls. The log gives the taken and offered cycles,
# and a stall is an offered cycle that took nothing.
failed=()
printf '%-6s %-40s %s\n' seed figure stalls
for seed in "${seeds[@]}"; do
  log="$log_dir/workload_seed$seed.log"
  figure=$(grep -h '^FIGURE ingress_per_cycle' "$log" | tail -n 1)
  counts=$(sed -n 's/.* \([0-9][0-9]*\) of \([0-9][0-9]*\) offered cycles took a descriptor.*/\1 \2/p' "$log" | tail -n 1)
  if [ -n "$counts" ]; then
    read -r taken offered <<< "$counts"
    stalls="$((offered - taken)) of $offered offered cycles"
  else
    stalls="not printed"
  fi
  printf '%-6s %-40s %s\n' "$seed" "${figure:-no figure}" "$stalls"
  if [ "$(cat "$log.result" 2>/dev/null)" != pass ] || [ -z "$figure" ] || [ -z "$counts" ]; then
    failed+=("$seed")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "seeds: failed: ${failed[*]}"
  exit 1
fi
echo "seeds: pass on seeds ${seeds[*]}"
