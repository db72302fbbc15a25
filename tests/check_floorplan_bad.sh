#!/usr/bin/env bash
# ============================================================================
# check_floorplan_bad.sh  Floorplan check must reject broken layouts
# ============================================================================
# Usage: tests/check_floorplan_bad.sh PLACED_DEF [CHAINS]
set -euo pipefail

placed=${1:?placed DEF}
chains=${2:-0}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$(dirname "$0")/.."

# expect_violation NAME PATTERN SED_SCRIPT
expect_violation() {
  sed -e "$3" "$placed" > "$work/$1.def"
  if cmp -s "$placed" "$work/$1.def"; then
    echo "check_floorplan_bad: $1: the edit changed nothing"
    exit 1
  fi
  set +e
  python3 scripts/check_floorplan.py --def "$work/$1.def" --settings flow/settings.tcl --chains "$chains" > "$work/$1.log"
  status=$?
  set -e
  if [ "$status" -ne 1 ] || ! grep -q "VIOLATION .*$2" "$work/$1.log"; then
    echo "check_floorplan_bad: $1: not rejected (exit $status)"
    cat "$work/$1.log"
    exit 1
  fi
  echo "check_floorplan_bad: $1: rejected as expected"
}

# Core origin from the first row, so that the macro lands in the keep-out
origin=$(awk '$1 == "ROW" { print $4, $5; exit }' "$placed")
core_y=${origin#* }
core_x=$(awk '$1 == "ROW" { if (min == "" || $4 < min) min = $4 } END { print min }' "$placed")

expect_violation macro_in_keepout "u_avg_0.u_macro .* lies in the keep-out" \
  "s/\(- u_core.u_avg_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED\) ( [0-9]* [0-9]* ) N/\1 ( $core_x $core_y ) N/"
expect_violation flipped_macro "u_ref_1 is N" \
  "s/\(- u_core.u_ref_1.u_macro .* FIXED ( [0-9]* [0-9]* )\) FS/\1 N/"
expect_violation port_on_wrong_side "port spi_sck is on side" \
  "/^    - spi_sck + NET/,/;/ s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 1400000 141500 )/"
if [ "$chains" -gt 0 ]; then
  expect_violation broken_chain "chains over" \
    "0,/ ( [^ ]* SCD )/ s/ ( [^ ]* SCD )//"
fi
expect_violation far_capture_register "A_DOUT\[46\]: capture register" \
  "s/\(- u_core.u_tapstore.rdata_reg\\\\\[46\\\\\]\$_DFF_P_ [a-z0-9_]* + [A-Z]*\) ( [0-9]* [0-9]* )/\1 ( 950880 2218860 )/"
