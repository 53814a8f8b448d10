#!/bin/sh
# Swap one logic cell in ten of a DEF to its SLVT twin
set -eu
awk '
  /^COMPONENTS / { in_components = 1 }
  /^END COMPONENTS/ { in_components = 0 }
  in_components && $1 == "-" && $3 ~ /_ASAP7_75t_(R|L)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (count++ % 10 == 0) { sub(/_ASAP7_75t_(R|L)$/, "_ASAP7_75t_SL", $3); swapped++ }
  }
  { print }
  END { print "swapped " swapped " cells to SLVT" > "/dev/stderr" }' "$1" > "$2"
