#!/bin/sh
# Cut timing reports for the worst-paths bad case
# Usage: sh tests/cases/worst_paths_cut.sh SIGNOFF_DIR
set -e
source=$1/timing/func/slow_1p08V_125C
target=$(dirname "$0")/worst_paths_cut/timing/func/slow_1p08V_125C
mkdir -p "$target"

# Keep the twelve worst slacks of each side, the worst marks and the end mark
{
  for side in max min; do
    grep -P "^slack\t$side\t" "$source/sta.tsv" | sort -t "$(printf '\t')" -k5,5g | head -12
  done
  grep -P '^worst\t' "$source/sta.tsv"
  echo end
} > "$target/sta.tsv"

# Keep the first hold path whole
sed -n 1,80p "$source/hold.rpt" > "$target/hold.rpt"

# Stop the setup report in the middle of its second path
second=$(grep -n '^Startpoint' "$source/setup.rpt" | sed -n 2p | cut -d: -f1)
sed -n "1,$((second + 40))p" "$source/setup.rpt" > "$target/setup.rpt"
echo "worst paths cut: wrote $target"
