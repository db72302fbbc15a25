#!/usr/bin/env python3
# ============================================================================
# gate_xcheck.py  Four-state check of clock gate enables after reset
# ============================================================================
"""Watches the enable and the gated clock of every clock_gate instance from
the release of rst_n on, in the reset testbench of reset_xcheck.py.

Exits 1 when a gate's enable or gated clock is unknown after the release,
when a gate sees no clock edge, or when the run reports no gate at all.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reset_xcheck  # noqa: E402

PROBE = """`timescale 1ns/1ps
module gate_xcheck_probe (
  input logic clk,
  input logic enable,
  input logic gclk
);
  longint edges = 0;
  longint unknown_enable = 0;
  longint unknown_gclk = 0;

  always @(posedge clk) begin
    if ($realtime > RELEASE_NS) begin
      edges++;
      if ($isunknown(enable)) unknown_enable++;
    end
  end

  always @(gclk) begin
    if ($realtime > RELEASE_NS && $isunknown(gclk)) unknown_gclk++;
  end

  final begin
    $display("GATEX %m %0d %0d %0d", edges, unknown_enable, unknown_gclk);
  end
endmodule

bind clock_gate gate_xcheck_probe u_xcheck (.clk(clk), .enable(enable), .gclk(gclk));
"""


def parse(log):
    """Gate count and faults found in a run's log."""
    faults = []
    gates = re.findall(r"^GATEX (\S+) (\d+) (\d+) (\d+)", log, re.M)
    if not gates:
        faults.append("no clock gate reported")
    for path, edges, unknown_enable, unknown_gclk in gates:
        instance = re.sub(r"^[^.]+\.dut\.", "", path).removesuffix(".u_xcheck")
        if int(edges) == 0:
            faults.append(f"{instance}: no clock edge after reset")
        if int(unknown_enable):
            faults.append(f"{instance}: enable unknown at {unknown_enable} edges")
        if int(unknown_gclk):
            faults.append(f"{instance}: gated clock unknown {unknown_gclk} times")
    if not re.search(r"^XCHECK done", log, re.M):
        faults.append("the reset testbench did not finish")
    return len(gates), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="*", default=[], help="cell models and the RTL, in reading order")
    parser.add_argument("--simulator", help="simulator command; the file list is appended")
    parser.add_argument("--work", required=True, help="folder for the testbench, the probe and the log")
    parser.add_argument("--log", help="read this log instead of simulating")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if arguments.log:
        status, log = 0, pathlib.Path(arguments.log).read_text()
    else:
        if not arguments.simulator or not arguments.files:
            parser.error("--simulator and --files, or --log, are needed")
        bench = work / "reset_xcheck_tb.sv"
        bench.write_text(reset_xcheck.testbench())
        probe = work / "gate_xcheck_probe.sv"
        probe.write_text(PROBE.replace("RELEASE_NS", f"{reset_xcheck.RESET_NS + 1:.1f}"))
        files = work / "files.f"
        sources = [str(pathlib.Path(name).resolve()) for name in arguments.files] + [str(probe), str(bench)]
        files.write_text("\n".join(sources) + "\n")
        command = shlex.split(arguments.simulator) + ["-f", str(files), "--top", "reset_xcheck_tb"]
        result = subprocess.run(command, capture_output=True, text=True)
        status, log = result.returncode, result.stdout + result.stderr
        (work / "gate_xcheck.log").write_text(log)

    count, faults = parse(log)
    if status != 0:
        faults.append(f"simulator exit {status}")
    if faults:
        for fault in faults:
            print(f"gate X check: {fault}")
        print(f"gate X check FAILED, see {work / 'gate_xcheck.log'}")
        return 1
    print(f"gate X check passed: {count} clock gates known from the release of rst_n "
          f"for {reset_xcheck.WATCH_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
