#!/bin/sh
# Raise the resistance of a slice's clock input net in its SPEF
set -eu
factor=${SLOW_CLOCK_FACTOR:-400}
awk -v factor="$factor" '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && $2 == "clk" { clock = $1 }
  /^\*D_NET/ { in_map = 0; in_net = ($2 == clock || $2 == "clk") }
  in_net && /^\*RES/ { in_res = 1; print; next }
  in_net && /^\*END/ { in_net = 0; in_res = 0 }
  in_res && NF == 4 { $4 = $4 * factor; scaled++ }
  { print }
  END {
    if (scaled == 0) { print "no resistance of net clk found" > "/dev/stderr"; exit 1 }
    print "scaled " scaled " resistances of net clk by " factor > "/dev/stderr"
  }' "$1" > "$2"
