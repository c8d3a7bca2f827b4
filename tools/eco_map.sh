#!/bin/bash
# Map an ECO cone onto the spare cell types
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: tools/eco_map.sh CONE.v OUT.v LIBERTY TECH.lef CELL..."
  exit 2
fi
cone=$1
out=$2
liberty=$3
tech_lef=$4
shift 4
spares=" $* "

# Bar every cell of the library but the spare types
barred=()
for cell in $(sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' "$liberty"); do
  if [[ "$spares" != *" $cell "* ]]; then
    barred+=(--dont-use "$cell")
  fi
done
echo "eco_map: $cone onto $# spare types, ${#barred[@]} cells barred"
gatesyn --top eco_cone --lib "$liberty" --lef "$tech_lef" --threads 1 "${barred[@]}" -o "$out" "$cone"
echo "eco_map: wrote $out"
