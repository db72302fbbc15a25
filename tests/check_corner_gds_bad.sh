#!/usr/bin/env bash
# ============================================================================
# check_corner_gds_bad.sh  Corner check on small good and bad layouts
# ============================================================================
# Usage: tests/check_corner_gds_bad.sh WORK
set -euo pipefail

work=${1:?work folder}
python=${PYTHON_EXE:?PYTHON_EXE names a Python with the klayout module}
mkdir -p "$work"
cd "$(dirname "$0")/.."

# Small DEF and settings
# A 200 um die whose rows span a core of 144.00 x 151.20 um from (20.16,
# 20.16), so that a share of 0.30 ends the corner at x = 63.36 um and
# y = 65.52 um.
{
  echo "VERSION 5.8 ;"
  echo "DESIGN ovada_tdfe ;"
  echo "UNITS DISTANCE MICRONS 1000 ;"
  echo "DIEAREA ( 0 0 ) ( 200000 200000 ) ;"
  for row in $(seq 0 39); do
    echo "ROW ROW_$row CoreSite 20160 $((20160 + row * 3780)) N DO 300 BY 1 STEP 480 0 ;"
  done
  echo "COMPONENTS 0 ;"
  echo "END COMPONENTS"
  echo "END DESIGN"
} > "$work/small.def"
echo "set keepout_share      0.30" > "$work/settings.tcl"
grep -v keepout_share flow/settings.tcl > "$work/no_share.tcl"
echo "not a layout" > "$work/text.gds"

# Test layouts
"$python" - "$work" <<'PY'
import sys
import klayout.db as kdb

work = sys.argv[1]


def chip(name="ovada_tdfe"):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    top.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, 200000, 200000))
    seal = layout.create_cell("sealring")
    seal.shapes(layout.layer(39, 4)).insert(kdb.Box(0, 0, 200000, 200000))
    top.insert(kdb.CellInstArray(seal.cell_index(), kdb.Trans()))

    # Metal1 fill as arrays of a fill cell inside a block, east of the corner
    fill = layout.create_cell("FILL_Metal1_0")
    fill.shapes(layout.layer(8, 22)).insert(kdb.Box(0, 0, 3000, 3000))
    block = layout.create_cell("fill_block")
    block.insert(kdb.CellInstArray(fill.cell_index(), kdb.Trans(), kdb.Vector(3900, 0), kdb.Vector(0, 3900), 10, 10))
    top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(kdb.Vector(70000, 30000))))

    # Metal2 wire that abuts the corner's east edge, and a label inside
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(63360, 30000, 70000, 31000))
    top.shapes(layout.layer(8, 25)).insert(kdb.Text("VDD", kdb.Trans(kdb.Vector(40000, 40000))))
    return layout, top, block


layout, top, block = chip()
layout.write(f"{work}/good.gds")

layout, top, block = chip()
top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(kdb.Vector(25000, 25000))))
layout.write(f"{work}/corner_fill.gds")

layout, top, block = chip()
top.shapes(layout.layer(10, 0)).insert(kdb.Box(63359, 32000, 70000, 33000))
layout.write(f"{work}/sliver.gds")

layout, top, block = chip()
cell = layout.create_cell("sg13g2_fill_8")
cell.shapes(layout.layer(189, 4)).insert(kdb.Box(0, 0, 3840, 3780))
top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Vector(30000, 30000))))
layout.write(f"{work}/cell_outline.gds")

layout, top, block = chip()
lost = layout.create_cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
top.insert(kdb.CellInstArray(lost.cell_index(), kdb.Trans(kdb.Vector(100000, 100000))))
lost.ghost_cell = True
layout.write(f"{work}/missing_cell.gds")

layout, top, block = chip("ovada_tdfe_wrapper")
layout.write(f"{work}/other_top.gds")

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("ovada_tdfe")
top.shapes(layout.layer(8, 0)).insert(kdb.Box(100000, 100000, 200000, 200000))
layout.write(f"{work}/clipped.gds")
PY

# run CASE EXPECTED_STATUS PATTERN [ARGUMENTS]
run() {
  local case=$1 expected=$2 pattern=$3
  shift 3
  set +e
  "$python" scripts/check_corner_gds.py "$@" > "$work/$case.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne "$expected" ] || ! grep -q "$pattern" "$work/$case.log"; then
    echo "check_corner_gds_bad: $case: exit $status, expected $expected with '$pattern'"
    cat "$work/$case.log"
    exit 1
  fi
  echo "check_corner_gds_bad: $case: exit $status as expected"
}

small=(--def "$work/small.def" --settings "$work/settings.tcl")
run good 0 "PASS (0 shapes" --gds "$work/good.gds" "${small[@]}"
run corner_fill 1 "VIOLATION 8/22 Metal1.filler: 100 shapes" --gds "$work/corner_fill.gds" "${small[@]}"
run sliver 1 "VIOLATION 10/0 Metal2.drawing: 1 shapes, 0.001 um2" --gds "$work/sliver.gds" "${small[@]}"
run cell_outline 1 "VIOLATION 189/4 prBoundary.boundary: 1 shapes" --gds "$work/cell_outline.gds" "${small[@]}"
run missing_cell 2 "CANNOT RUN.*RM_IHPSG13_1P_64x64" --gds "$work/missing_cell.gds" "${small[@]}"
run other_top 2 "CANNOT RUN.*top cells" --gds "$work/other_top.gds" "${small[@]}"
run clipped 2 "CANNOT RUN.*does not hold the corner" --gds "$work/clipped.gds" "${small[@]}"
run unreadable_gds 2 "CANNOT RUN" --gds "$work/text.gds" "${small[@]}"
run missing_gds 2 "CANNOT RUN" --gds "$work/none.gds" "${small[@]}"
run missing_def 2 "CANNOT RUN" --gds "$work/good.gds" --def "$work/none.def" --settings "$work/settings.tcl"
run no_share 2 "CANNOT RUN.*keepout_share" --gds "$work/good.gds" --def "$work/small.def" --settings "$work/no_share.tcl"
echo "check_corner_gds_bad: the good layout passed, 3 corner shapes failed, 7 unusable inputs could not run"
