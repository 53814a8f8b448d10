#!/bin/sh
# Move the east slice of a top DEF by 5 um, which widens its channel
set -eu
awk '
  /^UNITS DISTANCE MICRONS/ { units = $4 }
  /^COMPONENTS / { in_components = 1 }
  /^END COMPONENTS/ { in_components = 0 }
  in_components && $1 == "-" && $2 == "u_slice3" { moving = 1 }
  moving && /\( -?[0-9]+ -?[0-9]+ \)/ {
    for (i = 1; i <= NF; i++) {
      if ($i == "(") { $(i + 1) += 5 * units; moving = 0; moved = 1; break }
    }
  }
  { print }
  END {
    if (!moved) { print "u_slice3 not found" > "/dev/stderr"; exit 1 }
    print "moved u_slice3 east by 5 um" > "/dev/stderr"
  }' "$1" > "$2"
