#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
set -euo pipefail

level=$1
netlist=$2
work=$(realpath -m "$3")
threads=${4:-4}
stages=${5:-}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs below it.
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: $level, $netlist in $work"

# write the reference
lib_words=()
for lib in $EQUIV_LIBS; do
  lib_words+=(--lib "$lib")
done
box_words=()
for box in ${EQUIV_BLACKBOXES:-}; do
  box_words+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${lib_words[@]}" "${box_words[@]}" --all-boxes --remove-port scan_out \
  --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_RTL > "$work/ref.log" 2>&1

# take the scan outputs off a copy of the netlist
python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$work/in/net.v" scan_out

# An x that the RTL leaves free may take any value where the findings show one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves some values free (in/ref.findings), so the reference's x may take any value"
fi

# copy the synthesis stages as hints
hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# write the job
# The top has two clocks, so the control rule is off and glitches and crossings are left to the crossing check.
clocks="['clk']"
rules=""
constants="{scan_en: 0}"
if [ "$level" = "fre_top" ]; then
  clocks="['clk', 'tb_clk']"
  rules="control_rule: off"
  constants="{scan_en: 0, scan_mode: 0}"
fi
libraries=$(printf "'%s', " $EQUIV_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
$rules
constants: $constants
$hints
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-3600}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# run the check
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $level FAILED (exit $status)"
  exit 1
fi
echo "equivalence: $level passed"
