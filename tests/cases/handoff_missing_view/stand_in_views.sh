#!/bin/sh
# Stand-in views of a revision with one view left out
set -eu
dir=$1
shift

# write a small stand-in for each build file, keep the checkout's constraints
for view in "$@"; do
  name=${view%%=*}
  source=${view#*=}
  case $name in
    lib/fre_slice_tt.lib)
      echo "test: leaving out $name" >&2
      continue ;;
    sdc/fre_top.func.sdc)
      echo "test: taking $name from the base revision" >&2
      echo "$name=constraints/fre_top.func.sdc"
      continue ;;
    sdc/*)
      echo "$view"
      continue ;;
  esac
  mkdir -p "$dir/$(dirname "$source")"
  echo "stand-in for $source" > "$dir/$source"
  echo "$name=$dir/$source"
done
