#!/usr/bin/env bash
# Write the excerpt of a whole sign-off run: its check lines, figures and verdict
# usage: runs/signoff/excerpt.sh STEP_LOG BUILD_DIR "HEADER LINE" > runs/signoff/LEVEL.txt
set -euo pipefail
log=$1
build=$2
header=$3

echo "# $header"
echo "# Made by runs/signoff/excerpt.sh from the run's log, with the build folder's path shortened to build/."
grep -E '^(signoff [0-9]|PASS |FAIL |N/A |OPEN |figures:|SIGNOFF )' "$log" | sed "s|$build|build|g"
