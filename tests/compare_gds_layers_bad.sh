#!/usr/bin/env bash
# ============================================================================
# compare_gds_layers_bad.sh  The layer comparison on a changed base layer
# ============================================================================
# Two small layouts that differ on Metal2 only must pass, and a box moved
# on Activ fill (1/22) or added on TopMetal1 must fail.
set -euo pipefail

work=${1:?work folder}
python=${PYTHON_EXE:?PYTHON_EXE names a Python with the klayout module}
mkdir -p "$work"

"$python" - "$work" <<'PY'
import sys
import klayout.db as kdb

work = sys.argv[1]

def write(name, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(kdb.Box(*box))
    layout.write(f"{work}/{name}.gds")

base = [((1, 0), (0, 0, 1000, 1000)), ((1, 22), (2000, 0, 5400, 3400)),
        ((10, 0), (0, 0, 400, 9000)), ((126, 0), (0, 0, 9000, 9000))]
write("base", base)
write("metal", base + [((10, 0), (1000, 0, 1400, 9000))])
write("fill_moved", [base[0], ((1, 22), (2100, 0, 5500, 3400))] + base[2:])
write("top_added", base + [((126, 22), (10000, 0, 15000, 5000))])
PY

run() {
  "$python" scripts/compare_gds_layers.py --base "$work/base.gds" --revised "$work/$1.gds" > "$work/$1.log" 2>&1
}

run metal || { echo "compare_gds_layers_bad: a Metal2 change was reported"; cat "$work/metal.log"; exit 1; }
for case in fill_moved top_added; do
  if run "$case"; then
    echo "compare_gds_layers_bad: $case passed"
    cat "$work/$case.log"
    exit 1
  fi
done
echo "compare_gds_layers_bad: the Metal2 change passed, the moved fill and the added top metal failed"
