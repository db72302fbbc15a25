#!/usr/bin/env python3
# ============================================================================
# enable_activity_test.py  Enable duty table from made-up workload logs
# ============================================================================

import importlib.util
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "enable_activity.py"

spec = importlib.util.spec_from_file_location("enable_activity", SCRIPT)
activity = importlib.util.module_from_spec(spec)
spec.loader.exec_module(activity)

WINDOW = (780325.0, 950525.0)
CYCLES = 20000


# ----------------------------------------------------------------------------
# Made-up run
# ----------------------------------------------------------------------------
# One instance of every group, each loading in a quarter of the cycles,
# except the first, which loads in every cycle.
def made_up_log(end="BENCH PASS", skip=None, unknown=None, start_ns=WINDOW[0]):
    lines = ["RUN test=workload core_period_ns=8.510",
             f"FIGURE power_start_ns {start_ns:.1f}",
             f"FIGURE power_end_ns {WINDOW[1]:.1f}"]
    for index, entry in enumerate(activity.GROUPS):
        name = activity.probe_name(entry)
        if name == skip:
            continue
        loads = CYCLES if index == 0 else CYCLES // 4
        lines.append(f"ACTIVITY ovada_tdfe_tb.dut.u_core.u_{entry['module']}.{name} {loads} {CYCLES} "
                     f"{5 if name == unknown else 0}")
    lines += ["SUMMARY test=workload errors=0", end]
    return "\n".join(lines) + "\n"


def run(work, log):
    path = work / "run.log"
    path.write_text(log)
    table = work / "table.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--log", str(path), "--work", str(work / "probe"),
                             "--output", str(table)], capture_output=True, text=True)
    return result, table


def main():
    failures = []
    first = activity.GROUPS[0]
    second = activity.GROUPS[1]
    with tempfile.TemporaryDirectory() as folder:
        work = pathlib.Path(folder)

        result, table = run(work, made_up_log())
        if result.returncode != 0:
            failures.append(f"good log refused: {result.stdout}")
        else:
            text = table.read_text()
            line = next(row for row in text.splitlines() if f" {first['name']} " in row)
            if " 1.0000 " not in line:
                failures.append(f"full duty not shown for {first['name']}: {line}")
            line = next(row for row in text.splitlines() if f" {second['name']} " in row)
            if " 0.2500 " not in line:
                failures.append(f"quarter duty not shown for {second['name']}: {line}")
            if "summary core_after_mw" not in text:
                failures.append("no core power summary")

        cases = {
            "failed bench": made_up_log(end="BENCH FAIL 1 errors"),
            "missing counter": made_up_log(skip=activity.probe_name(second)),
            "unknown condition": made_up_log(unknown=activity.probe_name(second)),
            "other window": made_up_log(start_ns=780000.0),
        }
        for case, log in cases.items():
            result, _ = run(work, log)
            if result.returncode == 0:
                failures.append(f"{case}: accepted")

    for failure in failures:
        print(f"FAIL {failure}")
    print("enable activity test " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
