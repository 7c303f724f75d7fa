#!/bin/sh
# Seal ring round the die of a DEF, added to a GDS by the kit's script
set -eu
def_file=$1
input=$2
output=$3

# DIEAREA ( x0 y0 ) ( x1 y1 ) in database units of 1 nm
width=$(awk '/^DIEAREA/ { print ($7 - $3) / 1000.0; exit }' "$def_file")
height=$(awk '/^DIEAREA/ { print ($8 - $4) / 1000.0; exit }' "$def_file")
if [ -z "$width" ] || [ -z "$height" ] || [ "$width" = 0 ] || [ "$height" = 0 ]; then
  echo "Seal ring: no DIEAREA in $def_file" >&2
  exit 1
fi
echo "Seal ring: die of $width x $height um"
export PDK=ihp-sg13g2
export KLAYOUT_PATH="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout"
klayout -n sg13g2 -zz -r "$KLAYOUT_PATH/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd input="$input" -rd output="$output"
test -s "$output"
