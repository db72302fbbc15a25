#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

CHAIN_COUNT = 8
SHIFT_PERIOD_NS = 40
EXTRA_BITS = 64


def read_chains(path):
    """Return the flop count of each chain from the stitching stage's order file."""
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            lengths[int(fields[1])] = int(fields[fields.index("flops") + 1])
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise SystemExit(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(lengths)}")
    return [lengths[index] for index in range(CHAIN_COUNT)]


def testbench(lengths, seed):
    """A testbench that shifts random bits through all chains at once."""
    cycles = max(lengths) + EXTRA_BITS
    generator = random.Random(seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    words = []
    for cycle in range(cycles):
        word = sum(patterns[chain][cycle] << chain for chain in range(CHAIN_COUNT))
        words.append(f"8'h{word:02x}")
    half = SHIFT_PERIOD_NS // 2
    length_list = ", ".join(str(length) for length in lengths)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  localparam logic [7:0] PATTERN [CYCLES] = '{{{", ".join(words)}}};
  localparam int LENGTH [8] = '{{{length_list}}};

  logic        clk_core = 1'b0;
  logic [13:0] afe_rx_data = '0;
  wire         spi_miso;
  wire         afe_tx_clk;
  wire  [13:0] afe_tx_data;
  wire         afe_tx_sel;
  wire         dsp_clk;
  wire  [1:0]  dsp_tx_ready;
  wire  [15:0] dsp_rx_data;
  wire         dsp_rx_valid;
  wire         dsp_rx_port;
  int          errors [8];
  int          checked [8];

  ovada_tdfe dut (
    .clk_core     (clk_core),
    .rst_n        (1'b1),
    .spi_sck      (1'b0),
    .spi_csn      (1'b0),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .afe_rx_clk   (1'b0),
    .afe_rx_data  (afe_rx_data),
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

  // Inputs change and outputs are strobed in the middle of the low phase
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      afe_rx_data[7:0] = PATTERN[cycle];
      #{half // 2};
      clk_core = 1'b1;
      #{half};
      clk_core = 1'b0;
      #{half // 2};
      for (int chain = 0; chain < 8; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          checked[chain]++;
          if (dsp_rx_data[chain] !== PATTERN[cycle + 1 - LENGTH[chain]][chain]) begin
            errors[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d errors %0d", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        $error("scan chain %0d does not shift", chain);
      end
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of ovada_tdfe")
    parser.add_argument("--chains", required=True, help="chain order file of the stitching stage")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = read_chains(arguments.chains)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(lengths, arguments.seed))
    files = work / "files.f"
    sources = [str(pathlib.Path(model).resolve()) for model in arguments.models]
    sources += [str(pathlib.Path(arguments.netlist).resolve()), str(bench.resolve())]
    files.write_text("\n".join(sources) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", str(files), "--top", "scan_shift_tb"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "scan_shift.log").write_text(log)

    counts = re.findall(r"SCAN chain (\d+) length (\d+) checked (\d+) errors (\d+)", log)
    for chain, length, checked, errors in counts:
        print(f"chain {chain}: {length} flops, {checked} bits checked, {errors} wrong")
    passed = (result.returncode == 0 and len(counts) == CHAIN_COUNT
              and all(int(errors) == 0 and int(checked) > 0 for _, _, checked, errors in counts))
    if not passed:
        print(f"scan shift FAILED (simulator exit {result.returncode}), see {work / 'scan_shift.log'}")
        return 1
    print("scan shift passed on every chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
