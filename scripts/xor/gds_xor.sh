#!/usr/bin/env bash
# Compare two GDS files layer by layer
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: scripts/xor/gds_xor.sh A.gds B.gds TOP [REPORT_DIR]" >&2
  exit 2
fi
a=$1
b=$2
top=$3
out=${4:-build/xor}
mkdir -p "$out"
for file in "$a" "$b"; do
  [ -f "$file" ] || { echo "gds_xor: FAILED, $file is missing"; exit 2; }
done

# XOR in tiles
echo "gds_xor: comparing $a with $b"
start=$SECONDS
klayout -b -r scripts/xor/gds_xor.drc -rd a="$a" -rd b="$b" -rd top="$top" \
  -rd report="$out/xor.lyrdb" -rd threads="${THREADS:-4}" > "$out/xor.log" 2>&1 \
  || { tail -n 20 "$out/xor.log"; echo "gds_xor: FAILED, KLayout stopped"; exit 2; }

# Count the differences by layer
status=0
python3 - "$out/xor.lyrdb" "$out/xor.txt" <<'PY' || status=$?
import collections
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
layers = [category.findtext("name") for category in root.find("categories")]
counts = collections.Counter(item.findtext("category").strip("'") for item in root.find("items"))
lines = [f"{name:10s} {counts.get(name, 0)} shapes differ" for name in layers]
differing = [name for name in layers if counts.get(name, 0)]
lines.append(f"layers compared {len(layers)}, differing {len(differing)}"
             + (f": {' '.join(differing)}" if differing else ""))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if differing else 0)
PY
echo "gds_xor: done in $((SECONDS - start)) s, $( [ $status -eq 0 ] && echo "no layer differs" || echo "layers differ")"
exit $status
