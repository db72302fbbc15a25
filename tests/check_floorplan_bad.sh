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

# A clock gate over a memory, and the DSP clock buffer in a halo just below
# one. Both are found through the clock pins they drive, not by name.
read -r macro_x macro_y < <(awk '$2 == "u_core.u_avg_0.u_macro" { print $(NF - 4), $(NF - 3); exit }' "$placed")
gate_line=$(grep -n -m1 " sg13g2_slgcp_1 + PLACED" "$placed" | cut -d: -f1)
expect_violation clock_gate_over_macro "clock driver .*(sg13g2_slgcp_1) .* lies over u_core.u_avg_0.u_macro" \
  "${gate_line}s/( [0-9-]* [0-9-]* )/( $((macro_x + 100000)) $((macro_y + 50000)) )/"
expect_violation clock_buffer_in_halo "clock driver u_core.u_clk_rst.u_dsp_clk_buf.u_cell .* lies over u_core.u_avg_0.u_macro" \
  "/^ *- u_core.u_clk_rst.u_dsp_clk_buf.u_cell / s/( [0-9-]* [0-9-]* )/( $((macro_x + 200000)) $((macro_y - 5000)) )/"

# A working flop whose scan enable is moved onto a spare's tie net is no
# spare, since its Q still drives the chain.
if grep -q "^ *- spare_0_low_2 " "$placed"; then
  enable_line=$(grep -n -m1 "( u_core[^ ]* SCE )" "$placed" | cut -d: -f1)
  enable_pin=$(sed -n "${enable_line}p" "$placed" | grep -o -m1 "( u_core[^ ]* SCE )" | head -1)
  tie_line=$(grep -n -m1 "^ *- spare_0_low_2 " "$placed" | cut -d: -f1)
  expect_violation flop_enable_on_spare_tie "scan enables of the flops come from" \
    "${enable_line}s/( u_core[^ ]* SCE )//;${tie_line}s|+ USE|$(printf '%s' "$enable_pin" | sed 's/[\\&|]/\\&/g') + USE|"
fi
