#!/usr/bin/env python3
# ============================================================================
# gate_xcheck_test.py  Gate X check on a gate enabled by an unreset flop
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "gate_xcheck.py"

# Chip ports around two gates: u_known_gate follows a flop with a reset,
# u_unknown_gate one without.
STUB = """module ovada_tdfe (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        afe_rx_clk,
  input  logic [13:0] afe_rx_data,
  input  logic        afe_rx_sel,
  output logic        afe_tx_clk,
  output logic [13:0] afe_tx_data,
  output logic        afe_tx_sel,
  output logic        dsp_clk,
  input  logic [15:0] dsp_tx_data,
  input  logic        dsp_tx_valid,
  input  logic [1:0]  dsp_tx_tag,
  output logic [1:0]  dsp_tx_ready,
  output logic [15:0] dsp_rx_data,
  output logic        dsp_rx_valid,
  output logic        dsp_rx_port
);

  logic known_reg;
  logic unknown_reg;
  logic known_clk;
  logic unknown_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      known_reg <= 1'b0;
    end else begin
      known_reg <= !known_reg;
    end
  end

  always_ff @(posedge clk_core) begin
    unknown_reg <= unknown_reg;
  end

  clock_gate u_known_gate (
    .clk         (clk_core),
    .enable      (known_reg),
    .test_enable (scan_en),
    .gclk        (known_clk)
  );

  clock_gate u_unknown_gate (
    .clk         (clk_core),
    .enable      (unknown_reg),
    .test_enable (scan_en),
    .gclk        (unknown_clk)
  );

  assign spi_miso     = 1'b0;
  assign afe_tx_clk   = afe_rx_clk;
  assign afe_tx_data  = '0;
  assign afe_tx_sel   = 1'b0;
  assign dsp_clk      = 1'b0;
  assign dsp_tx_ready = '0;
  assign dsp_rx_data  = '0;
  assign dsp_rx_valid = 1'b0;
  assign dsp_rx_port  = 1'b0;

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models with sg13g2_slgcp_1")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    stub = work / "gate_xcheck_bad.sv"
    stub.write_text(STUB)
    command = [sys.executable, str(SCRIPT), "--files", *arguments.models, str(ROOT / "rtl" / "clock_gate.sv"),
               str(stub), "--simulator", arguments.simulator, "--work", str(work / "run")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 0 or "u_unknown_gate: enable unknown" not in result.stdout:
        print("the gate enabled by an unreset flop was not caught")
        return 1
    if "u_known_gate:" in result.stdout:
        print("the gate enabled by a reset flop was taken for unknown")
        return 1
    print("the gate enabled by an unreset flop is caught, and only that gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
