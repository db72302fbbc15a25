#!/usr/bin/env bash
# ============================================================================
# wide_metal_spacing_bad.sh  Own TM2.bR deck on small good and bad layouts
# ============================================================================
# Usage: tests/wide_metal_spacing_bad.sh WORK
set -euo pipefail

work=${1:?work folder}
python=${PYTHON_EXE:?PYTHON_EXE names a Python with the klayout module}
mkdir -p "$work"
# KLayout takes a relative report path from the input's folder
work=$(cd "$work" && pwd)
cd "$(dirname "$0")/.."

# One layout per case: two parallel TopMetal2 lines, the lower one at y = 0.
# CASE WIDTH_LOW WIDTH_HIGH GAP RUN (um) EXPECTED_MARKERS
cases="ring_pair 10 10 4 1000 1
spaced_pair 10 10 5 1000 0
short_run 10 10 4 50 0
long_run 10 10 4 51 1
wide_beside_thin 10 1 4 100 1
five_um_lines 5 5 4 1000 0"

"$python" - "$work" "$cases" <<'PY'
import sys
import klayout.db as kdb

work, cases = sys.argv[1], sys.argv[2]
for line in cases.splitlines():
    name, low, high, gap, run, _ = line.split()
    low, high, gap, run = (round(float(value) * 1000) for value in (low, high, gap, run))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ovada_tdfe")
    top.shapes(layout.layer(134, 0)).insert(kdb.Box(0, 0, run, low))
    top.shapes(layout.layer(134, 0)).insert(kdb.Box(0, low + gap, run, low + gap + high))
    layout.write(f"{work}/{name}.gds")
PY

while read -r name low high gap run expected; do
  rm -f "$work/$name.lyrdb"
  klayout -b -r rules/wide_metal_spacing.drc -rd input="$work/$name.gds" -rd top_cell=ovada_tdfe \
    -rd report="$work/$name.lyrdb" > "$work/$name.log" 2>&1
  found=$("$python" - "$work/$name.lyrdb" <<'PY'
import sys
import klayout.rdb as krdb

database = krdb.ReportDatabase("")
database.load(sys.argv[1])
counts = {category.name(): category.num_items() for category in database.each_category()}
if "TM2.bR" not in counts:
    sys.exit("no TM2.bR category in the report")
print(counts["TM2.bR"])
PY
)
  if [ "$found" != "$expected" ]; then
    echo "wide_metal_spacing_bad: $name: $found markers, expected $expected"
    exit 1
  fi
  echo "wide_metal_spacing_bad: $name: $found markers as expected"
done <<< "$cases"
echo "wide_metal_spacing_bad: 3 bad pairs marked once each, 3 good pairs clean"
