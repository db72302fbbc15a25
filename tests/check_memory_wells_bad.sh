#!/usr/bin/env bash
# ============================================================================
# check_memory_wells_bad.sh  Memory well check must reject a close NWell
# ============================================================================
# Usage: tests/check_memory_wells_bad.sh
set -euo pipefail

python=${PYTHON_EXE:-python3}
memory=RM_IHPSG13_1P_64x64_c2_bm_bist
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$(dirname "$0")/.."

# Test layouts
# The kit's memory is placed alone, once as it is and once with a floating
# NWell square 1.0 um from the memory's leftmost NWell, under the 1.8 um of
# NW.b1 for wells on different nets.
"$python" - "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$memory.gds" "$memory" "$work" <<'EOF'
import sys
import klayout.db as kdb

source, name, work = sys.argv[1:4]
for case in ("good", "bad"):
    layout = kdb.Layout()
    layout.read(source)
    memory = layout.cell(name)
    top = layout.create_cell("memory_test")
    top.insert(kdb.CellInstArray(memory.cell_index(), kdb.Trans(kdb.Vector(100000, 100000))))
    if case == "bad":
        nwell = layout.layer(31, 0)
        wells = kdb.Region(top.begin_shapes_rec(nwell)).merged()
        leftmost = min(wells.each(), key=lambda polygon: polygon.bbox().left).bbox()
        gap, size = 1000, 2000
        top.shapes(nwell).insert(kdb.Box(leftmost.left - gap - size, leftmost.bottom,
                                         leftmost.left - gap, leftmost.bottom + size))
    layout.write(f"{work}/{case}.gds")
EOF

# run CASE EXPECTED_STATUS PATTERN [ARGUMENTS]
run() {
  local case=$1 expected=$2 pattern=$3
  shift 3
  set +e
  "$python" scripts/check_memory_wells.py --work "$work/$case" --prefix "$memory" "$@" > "$work/$case.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne "$expected" ] || ! grep -q "$pattern" "$work/$case.log"; then
    echo "check_memory_wells_bad: $case: exit $status, expected $expected with '$pattern'"
    cat "$work/$case.log"
    exit 1
  fi
  echo "check_memory_wells_bad: $case: exit $status as expected"
}

run good 0 "PASS" --gds "$work/good.gds"
run close_nwell 1 "NW.b1 [1-9]" --gds "$work/bad.gds"
run missing_gds 2 "CANNOT RUN" --gds "$work/none.gds"
run no_memory 2 "CANNOT RUN" --gds "$work/good.gds" --prefix sg13g2_
