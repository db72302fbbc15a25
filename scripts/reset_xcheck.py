#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Four-state check of control outputs after reset
# ============================================================================

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CONTROL_OUTPUTS = ["dsp_tx_ready", "dsp_rx_valid", "afe_tx_sel", "spi_miso", "dsp_clk", "afe_tx_clk"]

# Clock half periods in ps, reset length and the watched time after it
CORE_HALF_PS = 4255
LINE_HALF_PS = 11322
RESET_NS = 400
WATCH_NS = 4000

TESTBENCH = """`timescale 1ns/1ps
module reset_xcheck_tb;
  logic        clk_core = 1'b0;
  logic        afe_rx_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        watching = 1'b0;
  wire         spi_miso;
  wire         afe_tx_clk;
  wire  [13:0] afe_tx_data;
  wire         afe_tx_sel;
  wire         dsp_clk;
  wire  [1:0]  dsp_tx_ready;
  wire  [15:0] dsp_rx_data;
  wire         dsp_rx_valid;
  wire         dsp_rx_port;
  int          unknown [string];
  realtime     first_seen [string];
  realtime     last_seen [string];

  ovada_tdfe dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .spi_sck      (1'b0),
    .spi_csn      (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .afe_rx_clk   (afe_rx_clk),
    .afe_rx_data  (14'h0000),
    .afe_rx_sel   (1'b0),
    .afe_tx_clk   (afe_tx_clk),
    .afe_tx_data  (afe_tx_data),
    .afe_tx_sel   (afe_tx_sel),
    .dsp_clk      (dsp_clk),
    .dsp_tx_data  (16'h0000),
    .dsp_tx_valid (1'b0),
    .dsp_tx_tag   (2'b00),
    .dsp_tx_ready (dsp_tx_ready),
    .dsp_rx_data  (dsp_rx_data),
    .dsp_rx_valid (dsp_rx_valid),
    .dsp_rx_port  (dsp_rx_port)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(LINE_HALF) afe_rx_clk = ~afe_rx_clk;

  // Outputs are watched on every edge of either clock, from the first
  // quarter of the reset on, so that a glitch to X at release is caught too.
  always @(clk_core or afe_rx_clk) begin
    if (watching) begin
CHECKS
    end
  end

  // Reset falls 1 ns in, so that every asynchronous clear sees its edge
  initial begin
    #1;
    rst_n = 1'b0;
    #(RESET_NS / 4 - 1);
    watching = 1'b1;
    #(RESET_NS * 3 / 4);
    rst_n = 1'b1;
    #(WATCH_NS);
    foreach (unknown[name]) begin
      $display("XCHECK %s unknown at %0d sampled edges, from %0.1f to %0.1f ns", name, unknown[name],
               first_seen[name], last_seen[name]);
    end
    $display("XCHECK done, %0d outputs seen unknown", unknown.num());
    if (unknown.num() != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end
endmodule
"""


def testbench():
    checks = []
    for name in CONTROL_OUTPUTS:
        checks.append(f'      if ($isunknown({name})) begin\n'
                      f'        if (!unknown.exists("{name}")) first_seen["{name}"] = $realtime;\n'
                      f'        last_seen["{name}"] = $realtime;\n'
                      f'        unknown["{name}"]++;\n'
                      f'      end')
    text = TESTBENCH.replace("CHECKS", "\n".join(checks))
    text = text.replace("CORE_HALF", f"{CORE_HALF_PS / 1000:.3f}")
    text = text.replace("LINE_HALF", f"{LINE_HALF_PS / 1000:.3f}")
    text = text.replace("RESET_NS", str(RESET_NS)).replace("WATCH_NS", str(WATCH_NS))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True,
                        help="cell models and the design, netlist or RTL, in reading order")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_xcheck_tb.sv"
    bench.write_text(testbench())
    files = work / "files.f"
    sources = [str(pathlib.Path(name).resolve()) for name in arguments.files] + [str(bench.resolve())]
    files.write_text("\n".join(sources) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", str(files), "--top", "reset_xcheck_tb"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "reset_xcheck.log").write_text(log)

    for name, count, first, last in re.findall(
            r"XCHECK (\w+) unknown at (\d+) sampled edges, from (\S+) to (\S+) ns", log):
        print(f"{name}: unknown at {count} sampled edges, from {first} to {last} ns (reset ends at {RESET_NS} ns)")
    finished = re.search(r"XCHECK done, (\d+) outputs seen unknown", log)
    if result.returncode != 0 or finished is None or finished.group(1) != "0":
        print(f"reset X check FAILED (simulator exit {result.returncode}), see {work / 'reset_xcheck.log'}")
        return 1
    print(f"reset X check passed: {', '.join(CONTROL_OUTPUTS)} known from reset on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
