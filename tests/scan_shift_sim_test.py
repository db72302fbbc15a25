#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim_test.py  Scan shift simulation on a broken chain
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

BROKEN_CHAIN = 3
BROKEN_POSITION = 10


def flop_of_chain(chains, chain, position):
    """Name of the flop at a position of a chain, as the netlist spells it."""
    current = None
    flops = []
    for line in pathlib.Path(chains).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif fields and fields[0] == "flop" and current == chain:
            flops.append(fields[1].replace("\\", ""))
    return flops[position]


def break_chain(netlist, name, broken):
    """Copy the netlist with the flop's scan input tied low."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"\\?" + re.escape(name) + r"\s*\(", text)
    if start is None:
        raise SystemExit(f"flop {name} not found in {netlist}")
    end = text.index(");", start.end())
    instance = text[start.start():end]
    patched, count = re.subn(r"\.SCD\s*\([^)]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        raise SystemExit(f"flop {name} has no scan input to break")
    pathlib.Path(broken).write_text(text[:start.start()] + patched + text[end:])


def run(script, arguments, netlist, work):
    command = [sys.executable, script, "--netlist", netlist, "--chains", arguments.chains,
               "--simulator", arguments.simulator, "--work", work, "--models", *arguments.models]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    script = str(pathlib.Path(__file__).resolve().parent.parent / "scripts" / "scan_shift_sim.py")
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    status, _ = run(script, arguments, arguments.netlist, str(work / "good"))
    if status != 0:
        print("the intact netlist fails the scan shift simulation")
        return 1

    name = flop_of_chain(arguments.chains, BROKEN_CHAIN, BROKEN_POSITION)
    broken = work / "broken.v"
    break_chain(arguments.netlist, name, broken)
    print(f"chain {BROKEN_CHAIN} cut at {name}")
    status, output = run(script, arguments, str(broken), str(work / "broken"))
    wrong = re.findall(r"chain (\d+): \d+ flops, \d+ bits checked, (\d+) wrong", output)
    failing = [int(chain) for chain, errors in wrong if int(errors) > 0]
    if status == 0 or failing != [BROKEN_CHAIN]:
        print(f"the broken chain was not caught alone (exit {status}, failing chains {failing})")
        return 1
    print("the broken chain is caught, and only that one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
