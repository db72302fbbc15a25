#!/usr/bin/env python3
# ============================================================================
# reset_xcheck_test.py  Reset X check on a design with an unreset output
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

BAD_CASE = pathlib.Path(__file__).resolve().parent / "cases" / "reset_xcheck_bad.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    script = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "reset_xcheck.py"
    command = [sys.executable, str(script), "--files", str(BAD_CASE),
               "--simulator", arguments.simulator, "--work", arguments.work]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 0 or "dsp_rx_valid: unknown" not in result.stdout:
        print("the unreset dsp_rx_valid was not caught")
        return 1
    if "afe_tx_sel: unknown" in result.stdout:
        print("the reset afe_tx_sel was taken for unknown")
        return 1
    print("the unreset dsp_rx_valid is caught, and only that output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
