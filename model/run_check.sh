#!/bin/sh
# Murphi check runner
#
# run_check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the property or assertion that must fail. Messages separated
# by "|" accept any of them, for a variant that two properties catch in traces of about one length.

set -u

if [ $# -lt 3 ]; then
  echo "usage: run_check.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]" >&2
  exit 2
fi
name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
result="$build/$name.result"
mkdir -p "$build"
rm -f "$result"

fail() {
  echo "model $name: FAIL ($1)"
  echo "FAIL $1" > "$result"
  exit 1
}

# check the tools
command -v rumur > /dev/null 2>&1 || fail "rumur not found, install the Debian package rumur"
command -v cc > /dev/null 2>&1 || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"

# set the constants
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: .*;" "$source" || fail "no constant $constant in $model"
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# generate and compile the checker
echo "model $name: generating ($*)"
rumur --threads "$threads" --deadlock-detection stuck --colour off \
  --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur could not translate the model, see $build/$name.rumur.log"
echo "model $name: compiling"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 \
  || fail "the checker did not compile, see $build/$name.cc.log"

# run it with a time limit
echo "model $name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$build/$name.log" | tail -n 1)
message=$(grep -m 1 -E 'Assertion failed|invariant ".*" failed|liveness property ".*" violated|cover ".*" not hit|read of undefined|deadlock' \
  "$build/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //' -e 's/:$//')

[ $status -eq 124 ] && fail "timed out after $limit s"
grep -q "^Status:" "$build/$name.log" || fail "the checker stopped without a status, exit $status"

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "model $name: PASS, $states states in $seconds s"
    echo "PASS $states states $seconds s" > "$result"
    exit 0
  fi
  fail "unexpected error: $message"
fi

if [ $status -eq 0 ]; then
  fail "expected \"$expect\" to fail, but no error was found in $states states"
fi

# match the message against each expected one
old_ifs=$IFS
IFS='|'
set -f
for wanted in $expect; do
  [ -n "$wanted" ] || continue
  case "$message" in
    *"$wanted"*)
      IFS=$old_ifs
      set +f
      steps=$(grep -c '^Rule .* fired\.$' "$build/$name.log")
      echo "model $name: PASS, fails as expected after $steps steps: $message ($seconds s)"
      echo "PASS fails after $steps steps: $message" > "$result"
      exit 0
      ;;
  esac
done
IFS=$old_ifs
set +f
fail "failed with \"$message\" instead of \"$expect\""
