#!/bin/sh
# Turn one mirrored way macro of a placed slice DEF back to R0
set -eu
awk '!done && /fakeram_256x128/ && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1; print "turned " $2 > "/dev/stderr" } { print }' "$1" > "$2"
