#!/usr/bin/env bash
# ============================================================================
# memory_reset_check_bad.sh  Memory reset check must reject bad netlists
# ============================================================================
# Usage: tests/memory_reset_check_bad.sh
set -euo pipefail

python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$(dirname "$0")/.."
misses=0

# Test netlist
# One 64x64 memory behind plain flops, a scan flop, an inverter, a scan mux,
# an assign and escaped names. The BIST enable comes from a flop cleared by
# rst_n, as the MBIST controller's registers are.
cat > "$work/good.v" <<'EOF'
// memory request registers without asynchronous clear
module memory_test (clk, rst_n, scan_en, scan_in, select, data);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input select;
  input [5:0] data;
  wire [5:0] address;
  wire [63:0] dout;
  wire high;
  wire high_buffered;
  wire low;
  wire reset_buffered;
  wire enable;
  wire write;
  wire read;
  wire address_5;
  wire men;
  wire \u_bist.enable ;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_buf_1 u_high_buffer (.A(high), .X(high_buffered));
  sg13g2_buf_1 u_reset_buffer (.A(rst_n), .X(reset_buffered));

  sg13g2_dfrbpq_1 \u_ctrl.address_reg[0]  (.CLK(clk), .D(data[0]), .RESET_B(@RESET@), .Q(address[0]));
  sg13g2_dfrbpq_1 \u_ctrl.address_reg[1]  (.CLK(clk), .D(data[1]), .RESET_B(high_buffered), .Q(address[1]));
  sg13g2_dfrbpq_1 \u_ctrl.address_reg[2]  (.CLK(clk), .D(data[2]), .RESET_B(high_buffered), .Q(address[2]));
  sg13g2_dfrbpq_1 \u_ctrl.address_reg[3]  (.CLK(clk), .D(data[3]), .RESET_B(high), .Q(address[3]));
  sg13g2_dfrbpq_1 \u_ctrl.address_reg[4]  (.CLK(clk), .D(data[4]), .RESET_B(high), .Q(address[4]));
  sg13g2_dfrbpq_1 \u_ctrl.address_reg[5]  (.CLK(clk), .D(data[5]), .RESET_B(high), .Q(address[5]));
  sg13g2_sdfrbpq_1 \u_ctrl.enable_reg  (.CLK(clk), .D(select), .SCD(scan_in), .SCE(scan_en), .RESET_B(high),
    .Q(enable));
  @CELL@ \u_ctrl.write_reg  (.CLK(clk), .D(select), .RESET_B(high), .Q(write));
  sg13g2_inv_1 u_read (.A(write), .Y(read));
  sg13g2_mux2_1 u_scan_mux (.A0(address[5]), .A1(address[4]), .S(scan_en), .X(address_5));
  sg13g2_dfrbpq_1 \u_bist.enable_reg  (.CLK(clk), .D(select), .RESET_B(reset_buffered), .Q(\u_bist.enable ));
  assign men = enable;
  @EXTRA@

  RM_IHPSG13_1P_64x64_c2_bm_bist \u_memory.u_macro  (
    .A_CLK(clk),
    .A_DLY(high),
    .A_MEN(men),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR({address_5, address[4:0]}),
    .A_DIN({64{low}}),
    .A_BM({64{1'b1}}),
    .A_DOUT(dout),
    .A_BIST_CLK(clk),
    .A_BIST_EN(\u_bist.enable ),
    .A_BIST_MEN(\u_bist.enable ),
    .A_BIST_WEN(\u_bist.enable ),
    .A_BIST_REN(\u_bist.enable ),
    .A_BIST_ADDR(@BIST_ADDRESS@),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b1}})
  );
endmodule
EOF

# variant NAME [PLACEHOLDER=TEXT ...]
variant() {
  local name=$1 reset=high_buffered cell=sg13g2_dfrbpq_1 extra="" bist_address=address
  shift
  for setting in "$@"; do
    case $setting in
      RESET=*) reset=${setting#RESET=} ;;
      CELL=*) cell=${setting#CELL=} ;;
      EXTRA=*) extra=${setting#EXTRA=} ;;
      BIST_ADDRESS=*) bist_address=${setting#BIST_ADDRESS=} ;;
    esac
  done
  sed -e "s/@RESET@/$reset/" -e "s/@CELL@/$cell/" -e "s/@EXTRA@/$extra/" -e "s/@BIST_ADDRESS@/$bist_address/" \
    "$work/good.v" > "$work/$name.v"
}

# run CASE EXPECTED_STATUS PATTERN [ARGUMENTS]
run() {
  local case=$1 expected=$2 pattern=$3
  shift 3
  set +e
  "$python" scripts/memory_reset_check.py "$@" > "$work/$case.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne "$expected" ] || ! grep -q -- "$pattern" "$work/$case.log"; then
    echo "memory_reset_check_bad: $case: exit $status, expected $expected with '$pattern'"
    cat "$work/$case.log"
    misses=$((misses + 1))
  else
    echo "memory_reset_check_bad: $case: exit $status as expected"
  fi
}

allow=(--allow 'u_bist.*' --reason "changes only while its march overwrites the memory")

variant plain
variant async_clear RESET=reset_buffered
variant held_clear RESET=low
variant broken_line 'EXTRA=assign men = enable \& write;'
variant unknown_cell CELL=sg13g2_dfxx_1
variant no_register 'BIST_ADDRESS={address[5:1], low}'

run plain 0 "memory_reset_check: PASS" --netlist "$work/plain.v" --memories 1 "${allow[@]}"
run plain_listed 0 "u_bist.enable_reg .*allowed" --netlist "$work/plain.v" "${allow[@]}"
run mbist_unallowed 1 "u_bist.enable_reg .*RESET_B net reset_buffered .*violation" --netlist "$work/plain.v"
run async_clear 1 "u_ctrl.address_reg\[0\] .*RESET_B net reset_buffered .*violation" \
  --netlist "$work/async_clear.v" "${allow[@]}"
run async_clear_source 1 "reset_buffered .*rst_n" --netlist "$work/async_clear.v" "${allow[@]}"
run held_clear 1 "u_ctrl.address_reg\[0\] .*RESET_B tied 0, clear held .*violation" \
  --netlist "$work/held_clear.v" "${allow[@]}"
run stale_exception 1 "stale: no register" --netlist "$work/plain.v" "${allow[@]}" --allow 'u_gone.*' --reason "removed"
run broken_line 2 "CANNOT RUN: .*line [0-9]*: unexpected character '&'" --netlist "$work/broken_line.v" "${allow[@]}"
run unknown_cell 2 "CANNOT RUN: .*cells without Liberty: sg13g2_dfxx_1" --netlist "$work/unknown_cell.v" "${allow[@]}"
run no_register 2 "no register behind u_memory.u_macro A_BIST_ADDR\[0\]" --netlist "$work/no_register.v" "${allow[@]}"
run missing_liberty 2 "CANNOT RUN: Liberty .*missing.lib" --netlist "$work/plain.v" --liberty "$work/missing.lib" "${allow[@]}"
run missing_netlist 2 "CANNOT RUN: netlist" --netlist "$work/missing.v" "${allow[@]}"
run memory_count 2 "CANNOT RUN: 1 memories found, 11 expected" --netlist "$work/plain.v" --memories 11 "${allow[@]}"

echo "memory_reset_check_bad: $misses misses"
[ "$misses" -eq 0 ]
