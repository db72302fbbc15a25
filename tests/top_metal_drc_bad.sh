#!/usr/bin/env bash
# ============================================================================
# top_metal_drc_bad.sh  Top-metal check on small good and bad layouts
# ============================================================================
# Usage: tests/top_metal_drc_bad.sh WORK
set -euo pipefail

work=${1:?work folder}
python=${PYTHON_EXE:?PYTHON_EXE names a Python with the klayout module}
mkdir -p "$work"
cd "$(dirname "$0")/.."
echo "not a layout" > "$work/text.gds"

# Test layouts: 10 um straps on TopMetal1 and TopMetal2 pass; a plate of
# 65 x 60 um needs slits (Slt.c).
"$python" - "$work" <<'PY'
import sys
import klayout.db as kdb

work = sys.argv[1]


def chip(name="ovada_tdfe"):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    top.shapes(layout.layer(126, 0)).insert(kdb.Box(0, 0, 10000, 200000))
    top.shapes(layout.layer(134, 0)).insert(kdb.Box(20000, 0, 220000, 10000))
    top.shapes(layout.layer(50, 0)).insert(kdb.Box(0, 0, 200, 50000))
    return layout, top


layout, top = chip()
layout.write(f"{work}/good.gds")

layout, top = chip()
top.shapes(layout.layer(126, 0)).insert(kdb.Box(100000, 100000, 165000, 160000))
layout.write(f"{work}/plate.gds")

layout, top = chip()
top.shapes(layout.layer(134, 0)).insert(kdb.Box(100000, 100000, 160000, 165000))
layout.write(f"{work}/plate_tm2.gds")

# The same plate inside a cell that the kit's GDS also holds
kit = kdb.Layout()
kit.dbu = 0.001
kit.create_cell("kit_pad").shapes(kit.layer(126, 0)).insert(kdb.Box(0, 0, 65000, 60000))
kit.write(f"{work}/kit.gds")
layout, top = chip()
pad = layout.create_cell("kit_pad")
pad.shapes(layout.layer(126, 0)).insert(kdb.Box(0, 0, 65000, 60000))
top.insert(kdb.CellInstArray(pad.cell_index(), kdb.Trans(kdb.Vector(100000, 100000))))
layout.write(f"{work}/kit_cell.gds")

layout = kdb.Layout()
layout.dbu = 0.001
layout.create_cell("ovada_tdfe").shapes(layout.layer(50, 0)).insert(kdb.Box(0, 0, 200, 50000))
layout.write(f"{work}/no_top_metal.gds")

layout, top = chip()
layout.create_cell("stray").shapes(layout.layer(126, 0)).insert(kdb.Box(0, 0, 1000, 1000))
layout.write(f"{work}/other_top.gds")

layout, top = chip()
lost = layout.create_cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
top.insert(kdb.CellInstArray(lost.cell_index(), kdb.Trans(kdb.Vector(100000, 100000))))
lost.ghost_cell = True
layout.write(f"{work}/missing_cell.gds")
PY

# run CASE EXPECTED_STATUS PATTERN [ARGUMENTS]
run() {
  local case=$1 expected=$2 pattern=$3
  shift 3
  set +e
  "$python" scripts/top_metal_drc.py --top ovada_tdfe --work "$work/$case" --threads 2 "$@" > "$work/$case.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne "$expected" ] || ! grep -q "$pattern" "$work/$case.log"; then
    echo "top_metal_drc_bad: $case: exit $status, expected $expected with '$pattern'"
    cat "$work/$case.log"
    exit 1
  fi
  echo "top_metal_drc_bad: $case: exit $status as expected"
}

kit=(--kit-gds "$work/kit.gds")
run good 0 "PASS: no marker outside the kit's cells (0 inside" --gds "$work/good.gds" "${kit[@]}"
run plate 1 "VIOLATION Slt.c.TM1: 1 markers at (132.50, 130.00) in ovada_tdfe" --gds "$work/plate.gds" "${kit[@]}"
run plate_tm2 1 "VIOLATION Slt.c.TM2: 1 markers" --gds "$work/plate_tm2.gds" "${kit[@]}"
run kit_cell 0 "kit cell kit_pad: 1 markers of Slt.c.TM1, not counted" --gds "$work/kit_cell.gds" "${kit[@]}"
run no_top_metal 2 "CANNOT RUN.*no shape on TopMetal1" --gds "$work/no_top_metal.gds" "${kit[@]}"
run other_top 2 "CANNOT RUN.*top cells" --gds "$work/other_top.gds" "${kit[@]}"
run missing_cell 2 "CANNOT RUN.*RM_IHPSG13_1P_64x64" --gds "$work/missing_cell.gds" "${kit[@]}"
run unreadable_gds 2 "CANNOT RUN" --gds "$work/text.gds" "${kit[@]}"
run missing_gds 2 "CANNOT RUN" --gds "$work/none.gds" "${kit[@]}"
run missing_kit 2 "CANNOT RUN.*kit GDS" --gds "$work/good.gds" --kit-gds "$work/none.gds"
run no_kit 2 "CANNOT RUN.*no cells" --gds "$work/good.gds"
set +e
PDK_ROOT="$work/no_kit" "$python" scripts/top_metal_drc.py --top ovada_tdfe --work "$work/no_deck" \
  --gds "$work/good.gds" "${kit[@]}" > "$work/no_deck.log" 2>&1
status=$?
set -e
if [ "$status" -ne 2 ] || ! grep -q "CANNOT RUN.*deck" "$work/no_deck.log"; then
  echo "top_metal_drc_bad: no_deck: exit $status, expected 2"
  cat "$work/no_deck.log"
  exit 1
fi
echo "top_metal_drc_bad: no_deck: exit 2 as expected"
echo "top_metal_drc_bad: the good layout and the kit cell passed, 2 plates failed, 8 unusable inputs could not run"
